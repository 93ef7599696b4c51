source flow/lib/common.tcl
load_stage 5_2_route
set_dont_use $dont_use_cells
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Repair reads the routed wires, because the global route's estimate was 25 ps
# short on the lane's long selects. They come from route_extract.tcl.
read_spef -corner ss $out_dir/5_2_route.spef
read_spef -corner ff $out_dir/5_2_route.spef
read_constraints
read_spef -corner ss $out_dir/5_2_route.spef
read_spef -corner ff $out_dir/5_2_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# STARTING POINT
# Each instance's master and place, and each net's pins, so that only the
# wires that the repair touches are routed again.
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

# LEVEL SETTINGS
# A level's file only sets variables of this stage.
if {[file exists flow/$level/route_eco.tcl]} {
  source flow/$level/route_eco.tcl
}

# GLOBAL ROUTE STATE
# The nets taken up below need guides. By default an incremental round
# updates a global route made in the same session. Without one the removed
# nets got no guides, and the detailed router worked through the whole lane
# again (runs/lane_route_eco_a.rst). A level that sets route_eco_fresh
# instead routes the whole design globally afresh once the wires are taken
# up (pin access and a global route, below): on the merge partition the
# incremental round took about 1 h 45 min and gave up the clock roots' wide
# rule (GRT-0273), where the stage's own global route takes minutes
# (runs/merge_route_h.rst). Either way every net gets new guides, and the
# detailed route keeps the wires of the nets that are not taken up.
if {![info exists route_eco_fresh]} {
  set route_eco_fresh 0
}
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {!$route_eco_fresh} {
  global_route -congestion_iterations 30
  global_route -start_incremental
}

# ESTIMATED WIRES
# A net whose pins change loses its extracted parasitics. Those the repairs
# below change get an estimated wire (annotate_new_nets in
# flow/lib/clock_fixes.tcl) before the next step reads them: clock nets on
# M5's resistance and capacitance a um, as the clock stage estimates them,
# and signal nets on the platform's signal wire (both from its setRC.tcl).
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
# CLOCK TREE REPAIRS
# The clock stage balanced the ungated registers and split the long leaves on
# estimated wires (flow/lib/clock_fixes.tcl). On the extracted wires each
# repair adds only what is still missing, under names of its own. Routed
# leaves reached 104 ps at SS (87 at TT, against 60 at TT) before the clock
# stage split them.
source flow/lib/clock_fixes.tcl
foreach {name value} {leaf_slew_limit 70.0 ungated_delay_buffer BUFx4f_ASAP7_75t_L ungated_delay_step 15} {
  if {![info exists $name]} {
    set $name $value
  }
}
# Registers that stand apart from every leaf of their tree are clocked from
# the nearest clock gate's feed (flow/lib/clock_taps.tcl) before the leaves
# are split.
source flow/lib/clock_taps.tcl
if {![info exists far_sink_limit]} {
  set far_sink_limit 80.0
}
tap_lone_registers $far_sink_limit $ungated_delay_buffer $ungated_delay_step clk_tap_eco annotate_changed_nets
split_slow_clock_leaves $leaf_slew_limit split_eco
annotate_changed_nets
delay_ungated_registers $ungated_delay_buffer $ungated_delay_step clk_regs_delay_eco annotate_changed_nets
annotate_changed_nets


# REPAIR
# A net whose pins change loses its extracted parasitics and is timed on
# wire-load models until the next extraction (EST-0027), which read 100 ps
# short of sign-off on rebuffered selects (run lane_route_d). Setup repair
# therefore only resizes and swaps threshold voltage, which keeps every net
# and its wires, and hold buffers keep a setup margin for their own new
# nets. Buffers stay, so that repair leaves the routed wires of the rest of
# the design alone.
if {![info exists route_hold_setup_margin]} {
  set route_hold_setup_margin 20
}
# repair_design runs again once the nets that it split have estimated wires,
# since it read them as bare pin loads (pending agu_lane:electrical of
# lane_route_f).
repair_design
annotate_changed_nets
repair_design
annotate_changed_nets
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $route_setup_iterations \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning -skip_pin_swap
if {[info exists gate_skew_pattern]} {
  source flow/lib/gate_skew.tcl
  delay_late_clock_gates $gate_skew_pattern $ungated_delay_buffer $ungated_delay_step \
    $gate_skew_margin gate_skew_eco $gate_skew_stages $gate_skew_window
  annotate_changed_nets
}
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $route_hold_setup_margin \
  -max_buffer_percent 5
annotate_changed_nets
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $route_setup_iterations \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning -skip_pin_swap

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
# Nets that the detailed route left with a marker are routed again too. One
# short on M3 against VDD beside a port buffer survived the lane's last 40
# passes of the detailed route.
set marked [dict create]
if {[file exists $out_dir/5_2_route_drc.rpt]} {
  set handle [open $out_dir/5_2_route_drc.rpt]
  foreach name [regexp -all -inline {net:(\S+)} [read $handle]] {
    if {![string match net:* $name]} {
      dict set marked [string map {\\ {}} $name] 1
    }
  }
  close $handle
}
utl::report "[dict size $marked] nets with markers after the detailed route."

# A level can name nets whose pins lost their access points beside changed
# cells (DRT-1231 in the route below). Their wires are taken up as well.
if {[info exists eco_extra_nets]} {
  foreach name $eco_extra_nets {
    dict set marked $name 1
  }
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]
    || [dict exists $marked $name]}]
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
if {$route_eco_fresh} {
  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $out_dir/5_3_congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file $out_dir/5_3_congestion.rpt
}

# DETAILED ROUTE
# A marker that survives its first passes costs a whole-die pass of about five
# minutes each until the router's 64th, so the repair's route stops at
# eco_route_end_iter and leaves any marker to the DRC check.
if {![info exists eco_route_end_iter]} {
  set eco_route_end_iter 30
}
detailed_route -output_drc $out_dir/5_3_route_drc.rpt -output_maze $out_dir/5_3_maze.log \
  -drc_report_iter_step 10 -verbose 1 -droute_end_iter $eco_route_end_iter
check_antennas -report_file $out_dir/5_3_antennas.rpt

save_stage 5_3_route_eco
