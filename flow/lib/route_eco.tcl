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

# GLOBAL ROUTE STATE
# The incremental round updates a global route made in the same session.
# Without one the removed nets got no guides, and the detailed router worked
# through the whole lane again (runs/lane_route_eco_a.rst).
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30
global_route -start_incremental

# UNGATED REGISTERS
# The tree builder gives the registers without a clock gate a subtree of
# their own (clk_root_regs) that arrives a gate delay ahead of the gated
# clusters, which takes port registers out of the window around the mean
# arrival. Delay buffers go in front of that subtree until the two means
# meet within half a buffer's delay.
proc register_means {} {
  global block
  set sums {0.0 0.0}
  set counts {0 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {[$master isBlock] || $clock_pin eq "NULL" || [string match ICG* [$master getName]]} {
      continue
    }
    set gated 0
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lset sums $gated [expr {[lindex $sums $gated] + $arrival}]
    lset counts $gated [expr {[lindex $counts $gated] + 1}]
  }
  if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
    return {}
  }
  return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}]]
}

set ungated_delay_buffer BUFx4f_ASAP7_75t_L
set ungated_delay_step 15
set regs_buffer [$block findInst clkbuf_regs_0_]
if {$regs_buffer ne "NULL"} {
  set delay_master [[ord::get_db] findMaster $ungated_delay_buffer]
  for {set stage 0} {$stage < 12} {incr stage} {
    set means [register_means]
    if {$means eq {}} {
      break
    }
    lassign $means ungated gated
    utl::report [format "Register means at SS: ungated %.1f ps, gated %.1f ps." $ungated $gated]
    if {$gated - $ungated <= $ungated_delay_step / 2.0} {
      break
    }
    set input [$regs_buffer findITerm A]
    set net [$input getNet]
    set delay [odb::dbInst_create $block $delay_master clk_regs_delay_$stage]
    set delay_net [odb::dbNet_create $block clk_regs_delay_$stage]
    $delay_net setSigType CLOCK
    $input disconnect
    $input connect $delay_net
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    lassign [$regs_buffer getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
  }
  global_connect
}

# CLOCK LEAVES
# repair_design leaves clock nets alone, and a few long leaves reach more
# than the clock slew limit at their far registers (104 ps at SS, 87 at TT,
# against 60 at TT). Each such leaf gets a copy of its driver, same cell and
# inputs, at the centre of its far half, so the latency stays a buffer's.
set leaf_slew_limit 70.0
set split_nets [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin ne "" && [get_property $pin slew_max] > $leaf_slew_limit} {
    dict set split_nets [[$clock_pin getNet] getName] 1
  }
}
set split_count 0
foreach name [dict keys $split_nets] {
  set net [$block findNet $name]
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 2} {
    continue
  }
  set source [$driver getInst]
  lassign [$source getLocation] source_x source_y
  set ranked {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $source_x) + abs($y - $source_y)}] $iterm $x $y]
  }
  set far [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
  set copy [odb::dbInst_create $block [$source getMaster] "[$source getName]_split"]
  set copy_net [odb::dbNet_create $block "${name}_split"]
  $copy_net setSigType CLOCK
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign $entry distance iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  incr split_count
}
global_connect
utl::report "$split_count clock leaves split at $leaf_slew_limit ps."

# REPAIR
# Hold buffers may not break setup. Buffers stay, so that repair leaves the
# routed wires of the rest of the design alone.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $route_setup_iterations \
  -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $route_setup_iterations \
  -skip_buffer_removal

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
global_route -end_incremental -congestion_report_file $out_dir/5_3_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $out_dir/5_3_route_drc.rpt -output_maze $out_dir/5_3_maze.log \
  -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $out_dir/5_3_antennas.rpt

save_stage 5_3_route_eco
