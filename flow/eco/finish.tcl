set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}
global_connect

# LEGALISATION
# Every cell of the base with its own master stays LOCKED, so that only new
# and resized cells move, each from where it was put to the nearest free
# sites.
proc legalize_new_cells {} {
  global before_insts
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new_cells

# CLOCK LEAVES
# The new flops join the leaf of the nearest ungated register of the changed
# units ($eco_units). A level can keep flops together on one leaf (the bits
# of a count, in eco_flop_groups), and a leaf takes at most $eco_leaf_sinks
# new flops, so that no leaf grows far past the tree's clusters.
set new_flops [lsort -command compare_names [lmap inst $new_insts {expr {[is_register $inst] ? $inst : [continue]}}]]
set groups {}
set grouped [dict create]
if {[info exists eco_flop_groups]} {
  foreach group [dict values $eco_flop_groups] {
    lappend groups $group
    foreach flop $group {
      dict set grouped $flop 1
    }
  }
}
foreach flop $new_flops {
  if {![dict exists $grouped $flop]} {
    lappend groups [list $flop]
  }
}
set clocked {}
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]] || ![is_register $inst]} {
    continue
  }
  set in_unit 0
  foreach pattern $eco_units {
    if {[string match $pattern/* [$inst getName]]} {
      set in_unit 1
    }
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$in_unit && $clock_net ne "NULL" && ![clock_gated $clock_net]} {
    lappend clocked $inst
  }
}
if {[llength $new_flops] > 0 && [llength $clocked] == 0} {
  utl::error FLW 620 "No ungated register in $eco_units gives the new flops a clock leaf."
}
set leaf_flops [dict create]
foreach group $groups {
  set x 0
  set y 0
  foreach flop $group {
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set best {}
  foreach register $clocked {
    set leaf [[[$register findITerm CLK] getNet] getName]
    if {[dict exists $leaf_flops $leaf]
        && [llength [dict get $leaf_flops $leaf]] + [llength $group] > $eco_leaf_sinks} {
      continue
    }
    lassign [$register getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $register $leaf]
    }
  }
  if {$best eq {}} {
    utl::error FLW 623 "No clock leaf has room for [llength $group] new flops."
  }
  lassign $best distance register leaf
  foreach flop $group {
    odb::dbITerm_connect [$flop findITerm CLK] [[$register findITerm CLK] getNet]
    dict lappend leaf_flops $leaf $flop
  }
  utl::report [format "%d new flops from %s: clock leaf %s, %.1f um from %s." [llength $group] \
    [[lindex $group 0] getName] $leaf [expr {double($distance) / $dbu}] [$register getName]]
}

# SCAN CHAINS
# The new flops of a leaf enter the chain ahead of a register of the same
# leaf, since the chains run leaf by leaf, and take its shift enable. The
# number of chains stays.
dict for {leaf flops} $leaf_flops {
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $flops]
  lassign [[lindex $flops 0] getLocation] x y
  set best {}
  foreach iterm [[$block findNet $leaf] getITerms] {
    set register [$iterm getInst]
    if {[lsearch -exact $flops $register] >= 0 || [$register findITerm SI] eq "NULL"
        || [[$register findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [$register getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $register]
    }
  }
  if {$best eq {}} {
    utl::error FLW 621 "Leaf $leaf has no register on a scan chain."
  }
  set next [lindex $best 1]
  set net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  foreach flop $flops {
    odb::dbITerm_connect [$flop findITerm SE] [[$next findITerm SE] getNet]
    odb::dbITerm_connect [$flop findITerm SI] $net
    set net [[$flop findITerm QN] getNet]
  }
  odb::dbITerm_connect [$next findITerm SI] $net
  utl::report "[llength $flops] new flops enter the scan chain ahead of [$next getName]."
}

# Each chain is traced from its scan input through SI pins and link buffers.
set record [open $out_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order {}
  set pending [list [[$block findBTerm scan_in\[$chain\]] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend order $inst
        lappend pending [[$inst findITerm QN] getNet]
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  puts $record "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $record

# REPAIR OF THE NEW NETS
# The new nets are routed globally first, so that repair judges them on the
# route's estimate, as the base's global route stage did. Copied behind a
# bank-group XNOR2x1, the first level of a group tree drew 31 fF and 321 ps
# of slew where the base drove it from an INVx5, and its paths missed setup
# by 38 ps on the route's estimate, while placement estimates showed no miss.
global_route -end_incremental

# After the session's own edits, repair stopped with EST-0104 (inconsistent
# parasitics state) on the route's estimate alone. An estimate on placement
# first clears it.
estimate_parasitics -placement
estimate_parasitics -global_routing

# Every net of the base whose pins the ECO left alone is held dont_touch,
# and setup repair only buffers, so that only the nets that the ECO made or
# loaded gain buffers or new driver sizes. Held cells would refuse the
# buffers ahead of their pins (RSZ-3006), and the repair's last gasp swapped
# the threshold of 198 cells of the base. An address bit of a bank select,
# u_in/_7921_ (INVx1), reached 319 ps of slew once it also fed the XNOR2.
set held {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design
repair_timing -setup -setup_margin 0 -max_iterations $eco_setup_iterations -sequence "buffer,split" \
  -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_size_down -skip_vt_swap -skip_crit_vt_swap \
  -skip_last_gasp
foreach net $held {
  $net setDoNotTouch 0
}
global_route -start_incremental
legalize_new_cells
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}
global_connect

# CELLS AGAINST THE LIMIT
set added [llength $new_insts]
set moved 0
set resized 0
set removed 0
dict for {name entry} $before_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[lindex $entry 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lrange $entry 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
set changed [expr {$added + $moved + $resized}]
utl::report "ECO of $level: $added cells added, $moved moved, $resized resized, $removed removed,\
  $changed against the limit of $eco_cell_limit."
if {$changed > $eco_cell_limit} {
  utl::error FLW 622 "The ECO adds, moves or resizes $changed cells, over the limit of $eco_cell_limit."
}

# WIRES TO ROUTE AGAIN
# Nets whose pins changed and the nets of new cells lose their wires.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {[info exists eco_reroute_nets] && [lsearch -exact $eco_reroute_nets $name] >= 0} {
    set touched 1
  }
  if {$touched} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::report "[llength $rerouted] nets routed again."
global_route -end_incremental -congestion_report_file $out_dir/5_6_congestion.rpt

# DETAILED ROUTE
if {$detail_route} {
  detailed_route -output_drc $out_dir/5_6_eco_drc.rpt -output_maze $out_dir/5_6_maze.log \
    -drc_report_iter_step 10 -verbose 1 -droute_end_iter $eco_route_end_iter
  check_antennas -report_file $out_dir/5_6_antennas.rpt
}

# REPORTS
# Timing here rests on the global route's estimate, the same as before the
# edits. The ECO revision's final stage gives the extracted figures.
report_stage 5_6_eco 1 global_routing
set new_pins {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -corner ss -path_delay max -through $new_pins -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/5_6_eco_paths.rpt
report_checks -corner ff -path_delay min -through $new_pins -group_path_count 5 -digits 1 >> $out_dir/5_6_eco_paths.rpt
set handle [open $out_dir/5_6_eco.summary a]
puts $handle "source $source_db"
puts $handle "detailed_route $detail_route"
puts $handle [format "base_setup_wns_ps %.1f" [expr {min(0.0, [lindex $base_slack 0]) * 1e12}]]
puts $handle [format "base_setup_tns_ns %.3f" [expr {[lindex $base_slack 1] * 1e9}]]
puts $handle [format "base_hold_wns_ps %.1f" [expr {min(0.0, [lindex $base_slack 2]) * 1e12}]]
foreach {key value} [list cells_added $added cells_moved $moved cells_resized $resized cells_removed $removed \
    cell_limit $eco_cell_limit flops_added [llength $new_flops] nets_rerouted [llength $rerouted]] {
  puts $handle "$key $value"
}
close $handle

# NETLIST NAMES
# As in the final stage, a net that has a port's name but not its pin is
# renamed, or the netlist would short the port buffer, and so is a net named
# as an instance, which no Verilog netlist can hold.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_internal"
  }
}
source flow/lib/net_names.tcl
rename_instance_nets $block
save_stage 5_6_eco
write_verilog $out_dir/5_6_eco.v
