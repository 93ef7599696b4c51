source flow/lib/common.tcl

# ROUTED WIRES
# This repair starts from the supply marker repair with that database's own
# extraction (stage_extract.tcl), so that every net it judges is timed on
# its routed wires. The routed repair (route_eco.tcl) balanced the clock and
# met hold on estimated wires, and in lane_route_h the final stage then read
# the ungated subtree 38 ps after the gated mean, -23.4 ps of hold at FF and
# 23 to 35 slew misses. Hold is repaired at TT as well, where sign-off read
# -3.3 ps on four scan hops.

# TIMING VIEWS
# As in common.tcl, with the typical corner between the two.
proc read_timing_views {} {
  global macro_liberty
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners ss tt ff
  foreach corner {SS TT FF} {
    set name [string tolower $corner]
    foreach file [concat [kit_liberty $corner] $macro_liberty] {
      read_liberty -corner $name $file
    }
  }
  if {[llength [info procs read_level_views]] > 0} {
    read_level_views
  }
}

set in_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_4_marker_eco"}]
load_stage $in_stage
set_dont_use $dont_use_cells
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set block [ord::get_db_block]
source flow/lib/net_names.tcl
rename_instance_nets $block
set spef $out_dir/$in_stage.spef
if {![file exists $spef]} {
  utl::error FLW 501 "$spef is missing, so the routed wires are unknown."
}
# Port budgets count from the register nearest the extracted tree's mean
# arrival, so the constraints are read again once the wires are known, and
# the parasitics after them (final.tcl).
proc read_routed_wires {} {
  global spef
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
}
read_routed_wires
read_constraints
read_routed_wires

foreach corner {ss tt ff} {
  report_checks -corner $corner -path_delay min_max -group_path_count 3 -format end -digits 1
}
report_check_types -max_slew -violators
report_tns -digits 3

# STARTING POINT
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# GLOBAL ROUTE STATE
# The incremental round below updates a global route made in this session
# (route_eco.tcl).
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30
global_route -start_incremental

# ESTIMATED WIRES OF CHANGED NETS
# A net whose pins change loses its extracted parasitics; it gets an
# estimated wire until the final stage's extraction (clock_fixes.tcl).
source flow/lib/clock_fixes.tcl
proc changed_nets {} {
  global before_nets
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      lappend names $name
    }
  }
  return $names
}
proc annotate_changed_nets {} {
  set clock_nets {}
  set signal_nets {}
  foreach name [changed_nets] {
    if {[[[ord::get_db_block] findNet $name] getSigType] eq "CLOCK"} {
      lappend clock_nets $name
    } else {
      lappend signal_nets $name
    }
  }
  annotate_new_nets $clock_nets 0.0193005 0.171593
  annotate_new_nets $signal_nets 0.0323151 0.173323
}

# LATE REGISTERS
# A register whose clock arrives more than $window ps after the mean of all
# registers at SS moves to a leaf of the same clock root whose driver stands
# within $radius um of it and whose registers arrive at most $target ps
# after the mean; of those, the nearest. Port registers must lie within
# 5% of the period (47.15 ps) of the mean arrival. In lane_route_h
# u_load_rotate/first_valid stood 51.3 ps after it, on a leaf copy 33 ps of
# wire from its driver that also clocks a staging memory.
source flow/lib/gate_skew.tcl
proc leaf_arrivals {} {
  # Each clock net that drives registers directly: {mean x y} of its
  # registers' SS arrivals and its driver's place.
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^BUF} $master]} {
      continue
    }
    set arrivals {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
            && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    dict set leaves [$net getName] \
      [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $x $y]
  }
  return $leaves
}
proc move_late_registers {window target radius} {
  global clock_root_names
  set block [ord::get_db_block]
  set clock_root_names {}
  foreach name {clk_root hclk_root clk_partitions} {
    if {[$block findNet $name] ne "NULL"} {
      lappend clock_root_names $name
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set mean [mean_register_arrival]
  set leaves [leaf_arrivals]
  set moved {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" \
          || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival <= $mean + $window} {
      continue
    }
    set old_net [$clock_pin getNet]
    set found [clock_leaf_driver $old_net]
    if {$found eq {}} {
      continue
    }
    set root [lindex $found 1]
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 1e9
    dict for {name entry} $leaves {
      lassign $entry leaf_mean leaf_x leaf_y
      if {$name eq [$old_net getName] || $leaf_mean > $mean + $target} {
        continue
      }
      set distance [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}]
      if {$distance > $radius || $distance >= $best_distance} {
        continue
      }
      set net [$block findNet $name]
      set leaf_found [clock_leaf_driver $net]
      if {$leaf_found eq {} || [lindex $leaf_found 1] ne $root} {
        continue
      }
      set best $net
      set best_distance $distance
    }
    if {$best eq "NULL"} {
      utl::report [format "%s: clock at %.1f ps, %.1f after the mean; no leaf within %.0f um." \
        [$inst getName] $arrival [expr {$arrival - $mean}] $radius]
      continue
    }
    lappend moved [list $clock_pin $best $arrival [$old_net getName] $best_distance]
  }
  # Moved after the search, so that every register is judged on the tree as
  # it was.
  foreach entry $moved {
    lassign $entry clock_pin net arrival old_name distance
    $clock_pin disconnect
    $clock_pin connect $net
    utl::report [format "%s: clock at %.1f ps, %.1f after the mean, moved from %s to %s (%.1f ps, %.1f um)." \
      [[$clock_pin getInst] getName] $arrival [expr {$arrival - $mean}] $old_name [$net getName] \
      [expr {[lindex [dict get $leaves [$net getName]] 0]}] $distance]
  }
  global_connect
  utl::report [format "%d registers moved to an earlier leaf; mean register arrival %.1f ps at SS." \
    [llength $moved] $mean]
  return [llength $moved]
}
# UNGATED SUBTREE
# The routed repair balanced the ungated registers' subtree against the
# gated clusters on estimated wires. On the routed wires each delay buffer
# of its chain that leaves the ungated mean more than half a step after the
# gated one is taken out again, the last first.
proc undelay_ungated_registers {step update} {
  set block [ord::get_db_block]
  set regs_buffer [$block findInst clkbuf_regs_0_]
  if {$regs_buffer eq "NULL"} {
    return 0
  }
  set removed 0
  while {1} {
    set means [register_means]
    if {$means eq {}} {
      break
    }
    lassign $means ungated gated
    utl::report [format "Register means at SS on the routed wires: ungated %.1f ps, gated %.1f ps." $ungated $gated]
    if {$ungated - $gated <= $step / 2.0} {
      break
    }
    set input [$regs_buffer findITerm A]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_regs_delay* [[$driver getInst] getName]]} {
      break
    }
    set delay [$driver getInst]
    set name [$delay getName]
    set upstream [[$delay findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $input connect $upstream
    utl::report "Delay buffer $name taken out of the ungated chain."
    incr removed
    global_connect
    eval $update
  }
  return $removed
}
undelay_ungated_registers $ungated_delay_step annotate_changed_nets

foreach {name value} {late_register_window 45.0 late_register_target 30.0 late_register_radius 40.0} {
  if {![info exists $name]} {
    set $name $value
  }
}
move_late_registers $late_register_window $late_register_target $late_register_radius
annotate_changed_nets

# CLOCK SLEWS AT TT
# Sign-off holds every register's clock pin to 60 ps at TT, while the clock
# repairs split leaves by their slew at SS. The far registers of a long leaf
# see nearly the same slew at both corners, because the wire sets it: in the
# rebuilt lane clknet_leaf_21_clk_root_regs reached 69.9 ps at SS, under the
# 70 ps split limit, and 62.0 ps at TT on registers up to 31 um from its
# driver. A register over $eco_clock_slew_limit ps at TT moves to the nearest
# leaf of the same root whose driver stands within $radius um, whose
# registers stay under the limit and arrive within $target ps of the mean at
# SS. A copy of the leaf driver is not used here, because its input would
# join the trunk net above, whose routed parasitics are then replaced by an
# estimate. On that trunk the estimate put about 300 registers 50 ps early,
# which would mislead the hold repair.
proc typical_clock_slews {} {
  set scene [sta::find_scene tt]
  set slews [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" \
          || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/CLK]
    if {$pin eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
      }
    }
    dict set slews [$inst getName] $worst
  }
  return $slews
}
proc move_slow_clock_registers {limit target radius} {
  global clock_root_names
  set block [ord::get_db_block]
  set clock_root_names {}
  foreach name {clk_root hclk_root clk_partitions} {
    if {[$block findNet $name] ne "NULL"} {
      lappend clock_root_names $name
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set mean [mean_register_arrival]
  set leaves [leaf_arrivals]
  set slews [typical_clock_slews]
  set leaf_slews [dict create]
  dict for {name slew} $slews {
    set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
    if {![dict exists $leaf_slews $leaf] || [dict get $leaf_slews $leaf] < $slew} {
      dict set leaf_slews $leaf $slew
    }
  }
  set moved {}
  dict for {name slew} $slews {
    if {$slew <= $limit} {
      continue
    }
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    set found [clock_leaf_driver $old_net]
    if {$found eq {}} {
      utl::report [format "%s: %.1f ps at TT on a gated or unbuffered leaf, left." $name $slew]
      continue
    }
    set root [lindex $found 1]
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 1e9
    dict for {leaf entry} $leaves {
      lassign $entry leaf_mean leaf_x leaf_y
      if {$leaf eq [$old_net getName] || abs($leaf_mean - $mean) > $target \
            || ![dict exists $leaf_slews $leaf] || [dict get $leaf_slews $leaf] > $limit} {
        continue
      }
      set distance [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}]
      if {$distance > $radius || $distance >= $best_distance} {
        continue
      }
      set net [$block findNet $leaf]
      set leaf_found [clock_leaf_driver $net]
      if {$leaf_found eq {} || [lindex $leaf_found 1] ne $root} {
        continue
      }
      set best $net
      set best_distance $distance
    }
    if {$best eq "NULL"} {
      utl::report [format "%s: %.1f ps at TT; no leaf within %.0f um." $name $slew $radius]
      continue
    }
    lappend moved [list $clock_pin $best $slew [$old_net getName] $best_distance]
  }
  foreach entry $moved {
    lassign $entry clock_pin net slew old_name distance
    $clock_pin disconnect
    $clock_pin connect $net
    utl::report [format "%s: %.1f ps at TT, moved from %s to %s (%.1f ps at SS, %.1f um)." \
      [[$clock_pin getInst] getName] $slew $old_name [$net getName] \
      [lindex [dict get $leaves [$net getName]] 0] $distance]
  }
  global_connect
  utl::report [format "%d registers moved for clock slew over %.1f ps at TT." [llength $moved] $limit]
  return [llength $moved]
}
if {![info exists eco_clock_slew_limit]} {
  set eco_clock_slew_limit 54.0
}
move_slow_clock_registers $eco_clock_slew_limit $late_register_target $late_register_radius
annotate_changed_nets
set worst_slew [tcl::mathfunc::max 0.0 {*}[dict values [typical_clock_slews]]]
utl::report [format "Worst register clock slew at TT: %.1f ps." $worst_slew]

# LEVEL SETTINGS
if {[file exists flow/$level/timing_eco.tcl]} {
  source flow/$level/timing_eco.tcl
}

# REPAIR
# As in the routed repair, setup repair only resizes and swaps threshold
# voltage, which keeps every net and its wires. The design repair reads the
# routed wires of every net it did not split; the slew limit is met with
# $eco_slew_margin percent to spare, since the load pins of a long net see
# more than its driver.
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 10
}
if {![info exists route_hold_setup_margin]} {
  set route_hold_setup_margin 20
}
repair_design -slew_margin $eco_slew_margin
annotate_changed_nets
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $route_setup_iterations \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning -skip_pin_swap

# OUTPUT BUDGETS
# Setup repair here only resizes, which cannot close a port path whose delay
# is mostly one long wire. In the rebuilt lane scan_out[2] came from the last
# register of a chain 120 um from its pin, and after the largest buffers at
# both ends its wire still took 70 ps at SS, 13.6 ps too many. An output
# under $port_setup_margin ps of slack at SS gets a repeater halfway along the
# longest wire of its worst path, driving only that path's load, while that
# wire takes more than $port_repeater_wire ps. The margin covers the change
# from estimated to routed wires (2.3 ps on that path, and 13.5 ps on the
# repeater's new wires in a trial) and the gap to sign-off's own extraction
# (0.5 ps).
proc longest_wire {path} {
  set longest {}
  set longest_delay 0.0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne {}} {
      lassign $previous driver driver_arrival
      set delay [expr {$arrival - $driver_arrival}]
      if {[get_property $driver direction] eq "output" && [get_property $pin direction] eq "input" \
            && $delay > $longest_delay} {
        set longest [list $driver $pin]
        set longest_delay $delay
      }
    }
    set previous [list $pin $arrival]
  }
  return [list $longest $longest_delay]
}
proc repeat_output_wires {margin shortest master limit} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round < 3 && $added < $limit} {incr round} {
    set paths [find_timing_paths -to [all_outputs] -path_delay max -corner ss -slack_max $margin \
      -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
    set repeated 0
    foreach path $paths {
      set port [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      lassign [longest_wire $path] pins delay
      if {$pins eq {} || $delay <= $shortest || $added >= $limit} {
        utl::report [format "%s: %.1f ps at SS, longest wire %.1f ps; no repeater." $port $slack $delay]
        continue
      }
      lassign $pins driver load
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
      set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
      set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $master -load_pins [list $load] -location [list $x $y] \
        -buffer_name output_repeater -net_name output_repeater
      utl::report [format "%s: %.1f ps at SS; repeater at (%.1f, %.1f) ahead of %s, whose wire took %.1f ps." \
        $port $slack $x $y [get_full_name $load] $delay]
      incr added
      incr repeated
    }
    if {$repeated == 0} {
      break
    }
    annotate_changed_nets
  }
  utl::report "$added output repeaters."
  return $added
}
foreach {name value} [list port_setup_margin 10.0 port_repeater_wire 15.0 port_repeater_limit 40 \
                        port_repeater_cell BUFx6f_ASAP7_75t_$primary_suffix] {
  if {![info exists $name]} {
    set $name $value
  }
}
repeat_output_wires $port_setup_margin $port_repeater_wire $port_repeater_cell $port_repeater_limit
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $route_hold_setup_margin \
  -max_buffer_percent 5
annotate_changed_nets
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $route_setup_iterations \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning -skip_pin_swap
foreach corner {ss tt ff} {
  report_checks -corner $corner -path_delay min_max -group_path_count 3 -format end -digits 1
}
report_check_types -max_slew -violators
report_tns -digits 3
# A dry run (ECO_DRY=1) stops here, after the repairs are reported.
if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)} {
  exit
}

# LEGALISATION
# Unchanged cells are locked, so that only new and resized cells move.
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] \
        && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_insts $name
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lrange [dict get $before_insts $name] 1 2] ne [$inst getLocation]} {
    lappend changed_insts $name
  }
}
utl::report "[llength [lsort -unique $changed_insts]] instances new, resized or moved."

# WIRES TO ROUTE AGAIN
set changed [dict create]
foreach name $changed_insts {
  dict set changed $name 1
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::report "$rerouted nets routed again."
global_route -end_incremental -congestion_report_file $out_dir/5_5_congestion.rpt

# DETAILED ROUTE
# As in the routed repair, the route stops at eco_route_end_iter and leaves
# any marker to the DRC check.
if {![info exists eco_route_end_iter]} {
  set eco_route_end_iter 30
}
detailed_route -output_drc $out_dir/5_5_route_drc.rpt -output_maze $out_dir/5_5_maze.log \
  -drc_report_iter_step 10 -verbose 1 -droute_end_iter $eco_route_end_iter
check_antennas -report_file $out_dir/5_5_antennas.rpt

save_stage 5_5_timing_eco
