source flow/lib/common.tcl
load_stage 3_place
set_dont_use $dont_use_cells
source flow/$level/clock.tcl

# CLOCK LEAVES
# The leaf net of a built tree whose driver stands nearest to a box, found
# below the net that the tree was built on, through its buffers only. A leaf
# drives registers, not clock gates. With skip_wire, leaves driven by the wire
# buffers of repair_clock_nets, which arrive later than the rest, are passed
# over.
proc nearest_clock_leaf {root box {skip_wire 0}} {
  set pending [list [[ord::get_db_block] findNet $root]]
  set best NULL
  set best_distance -1
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        continue
      }
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {!$leaf} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$skip_wire && $driver ne "NULL" && [string match wire* [[$driver getInst] getName]]} {
      continue
    }
    if {$driver eq "NULL"} {
      lassign [list $x $y] driver_x driver_y
    } else {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 60 "No leaf of the tree on $root."
  }
  return $best
}

# CLOCK GATE CLONES
# A gate that drives hundreds of registers sits at the top of its own deep
# subtree, so its clock pin arrives far ahead of the registers and its enable
# loses that time. Each gate is cloned until every copy drives one local
# cluster of at most $gate_cluster_size registers, and every copy takes the
# stronger master.
proc split_sinks {sinks size span} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && ($span <= 0 || max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list compare_location $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_sinks [lrange $sorted $half end] $size $span]]
}

proc in_region {group x y} {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    return 1
  }
  foreach box [$region getBoundaries] {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc compare_location {axis a b} {
  set first [lindex [[$a getInst] getLocation] $axis]
  set second [lindex [[$b getInst] getLocation] $axis]
  expr {$first < $second ? -1 : ($first > $second ? 1 : 0)}
}

# A level may also cut every cluster wider than gate_cluster_span (um).
set cluster_span 0
if {[info exists gate_cluster_span]} {
  set cluster_span [expr {round($gate_cluster_span * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $gate_clone_master]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clone_count 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set clusters [split_sinks $sinks $gate_cluster_size $cluster_span]
  set gate_group [$gate getGroup]
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    # The first cluster stays with the original gate.
    if {$index == 0} {
      set clone $gate
    } else {
      set name "[$gate getName]_clone$index"
      set clone [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      [$clone findITerm GCLK] connect $net
      incr clone_count
    }
    set x 0
    set y 0
    foreach iterm [lindex $clusters $index] {
      if {$index > 0} {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set count [llength [lindex $clusters $index]]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED

    # A copy stays in its gate's group only where its cluster lies inside the
    # group's region. In the merge partition a lane's gate also clocks the
    # lane's compare address registers in the check fence, far from the
    # lane's band, and copies held in the band drove them over that distance.
    if {$gate_group ne "NULL"} {
      set inside [in_region $gate_group $x $y]
      if {$inside && [$clone getGroup] eq "NULL"} {
        $gate_group addInst $clone
      } elseif {!$inside && [$clone getGroup] ne "NULL"} {
        $gate_group removeInst $clone
      }
    }
  }
}
global_connect
utl::report "[llength $gates] clock gates cloned into [expr {[llength $gates] + $clone_count}] copies."

# PORT BUFFERS AT THEIR PINS
# The placer pulls a port's buffer towards its loads, which leaves the long
# wire on the weak outside driver or load. Each port buffer moves to its pin.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation \
    [expr {max([$core xMin], min([$core xMax] - $width, [$pin_box xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - $height, [$pin_box yMin]))}]
  incr moved
}
detailed_placement -max_displacement {1000 100}
utl::report "$moved port buffers moved to their pins."

# The gate enables now reach copies all over the block and need buffer trees.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {1000 100}

# CLOCK PORT BUFFERS
# A clock port's outside driver is weak, so a strong buffer stands at the pin
# and the tree starts at its output.
set core [$block getCoreArea]
foreach name {clk hclk} {
  set clock_port [$block findBTerm $name]
  if {$clock_port eq "NULL"} {
    continue
  }
  set clock_net [$clock_port getNet]
  set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] ${name}_port_buffer]
  set root_net [odb::dbNet_create $block ${name}_root]
  set loads [$clock_net getITerms]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root_buffer findITerm A] connect $clock_net
  [$root_buffer findITerm Y] connect $root_net
  set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$root_buffer getMaster] getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$root_buffer getMaster] getHeight], [$pin_box yMin]))}]
  $root_buffer setLocation $x $y
  $root_buffer setPlacementStatus PLACED
}
global_connect
detailed_placement -max_displacement {1000 100}

# The tree builder would move the port buffers to the trees' centres.
foreach name {clk hclk} {
  set root_buffer [$block findInst ${name}_port_buffer]
  if {$root_buffer ne "NULL"} {
    $root_buffer setPlacementStatus FIRM
  }
}

# PARTITION CLOCK PINS
# A partition's registers stand a whole tree behind its clock pin. The pins
# get a tree of their own from a second buffer at the port, and the top's
# registers are balanced against them after the build.
set partition_masters [expr {[info exists partitions] ? $partitions : {}}]
set partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partition_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  $iterm disconnect
  lappend partition_clocks $iterm
}
if {[llength $partition_clocks] > 0} {
  set partition_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clk_partition_buffer]
  set partition_net [odb::dbNet_create $block clk_partitions]
  [$partition_buffer findITerm A] connect [[$block findBTerm clk] getNet]
  [$partition_buffer findITerm Y] connect $partition_net
  foreach iterm $partition_clocks {
    $iterm connect $partition_net
  }
  set port_buffer [$block findInst clk_port_buffer]
  lassign [$port_buffer getLocation] x y
  $partition_buffer setLocation [expr {$x + [[$port_buffer getMaster] getWidth]}] $y
  $partition_buffer setPlacementStatus PLACED
  detailed_placement -max_displacement {1000 100}
  $partition_buffer setPlacementStatus FIRM
}

# MEMORY CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked memories
# well ahead of their registers. Their clock pins leave the net for the
# build and join the nearest leaf of the register tree afterwards. A leaf's
# input, one stage ahead, took 2,500 more hold buffers on the read data.
set memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $partition_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    lappend memory_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::report "[llength $memory_clocks] memory clock pins taken off the tree build."

# TREE
# Only the root nets get a tree. Each gate copy drives its cluster directly,
# so its clock pin arrives one gate delay ahead of its registers; a tree
# below the copies took that lead to over 150 ps.
set root_nets {}
set tree_nets {clk_root hclk_root clk_partitions}
if {[info exists partition_clock_spacing]} {
  set tree_nets {clk_root hclk_root}
}
foreach name $tree_nets {
  if {[$block findNet $name] ne "NULL"} {
    lappend root_nets $name
  }
}
# A level's clock.tcl may add flags in cts_args (-no_insertion_delay puts the
# gate copies on the registers' tree instead of one of their own).
if {![info exists cts_args]} {
  set cts_args {}
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_sink_cluster_size \
  -repair_clock_nets -clk_nets $root_nets {*}$cts_args

# PARTITION CLOCK CHAINS
# Built as a tree, the partitions' net left lane 3's pin at the end of a
# 110 um wire from the last tree buffer, whose delay rose from 48.7 ps on
# the clock stage's wire estimate to 86.6 ps on the global route (run
# top_route_v). Each pin therefore gets a chain of its own from the
# partitions' buffer, one buffer every partition_clock_spacing um along the
# way and the last at the pin, so that no wire is long enough to move it.
if {[info exists partition_clock_spacing] && [llength $partition_clocks] > 0} {
  set chain_master [[ord::get_db] findMaster $cts_root_buffer]
  set spacing [ord::microns_to_dbu $partition_clock_spacing]
  lassign [[$block findInst clk_partition_buffer] getLocation] start_x start_y
  [$block findNet clk_partitions] setSigType CLOCK
  foreach iterm $partition_clocks {
    set name [[$iterm getInst] getName]
    set box [$iterm getBBox]
    set pin_x [$box xMin]
    set pin_y [$box yMin]
    set length [expr {abs($pin_x - $start_x) + abs($pin_y - $start_y)}]
    set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set driver_net [$block findNet clk_partitions]
    $iterm disconnect
    for {set index 1} {$index <= $count} {incr index} {
      set along [expr {$length * $index / $count}]
      set run_x [expr {min($along, abs($pin_x - $start_x))}]
      set x [expr {$start_x + ($pin_x >= $start_x ? $run_x : -$run_x)}]
      set rise [expr {$along - $run_x}]
      set y [expr {$start_y + ($pin_y >= $start_y ? $rise : -$rise)}]
      set buffer [odb::dbInst_create $block $chain_master clk_chain_${name}_$index]
      set net [odb::dbNet_create $block clk_chain_${name}_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set driver_net $net
    }
    $iterm connect $driver_net
    utl::report [format "%s: clock chain of %d buffers over %.1f um." $name $count [ord::dbu_to_microns $length]]
  }
  detailed_placement -max_displacement {1000 100}
}

foreach entry $memory_clocks {
  lassign $entry iterm root
  set leaf [nearest_clock_leaf $root [$iterm getBBox]]
  $iterm connect $leaf
  utl::report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$leaf getName]."
}

# TREE REPAIRS
# A level's clock.tcl turns these on with clock_fixes (flow/lib/clock_fixes.tcl):
# registers left far from their leaf move first to a nearer leaf of the same
# root, those with no leaf near take their clock from the nearest clock
# gate's feed (flow/lib/clock_taps.tcl), then long leaves are split, then the
# ungated registers are delayed to the gated ones' mean, all on wires
# estimated from the placement. A level
# without the other repairs may still move its far registers (far_sink_limit
# alone).
if {![info exists far_sink_limit]} {
  set far_sink_limit 80.0
}
if {!([info exists clock_fixes] && $clock_fixes)} {
  source flow/lib/clock_fixes.tcl
  reattach_far_sinks $far_sink_limit
}
if {[info exists clock_fixes] && $clock_fixes} {
  source flow/lib/clock_fixes.tcl
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  reattach_far_sinks $far_sink_limit
  estimate_parasitics -placement
  source flow/lib/clock_taps.tcl
  tap_lone_registers $far_sink_limit $ungated_delay_buffer $ungated_delay_step clk_tap \
    {estimate_parasitics -placement}
  split_slow_clock_leaves $leaf_slew_limit_cts split
  estimate_parasitics -placement
  delay_ungated_registers $ungated_delay_buffer $ungated_delay_step clk_regs_delay \
    {estimate_parasitics -placement}
  detailed_placement -max_displacement {1000 100}
}

# PARTITION BALANCE
# The registers of the top and of every partition should see one mean
# arrival at the slow corner. A partition's own latency is the clock tree
# path of its slow view, and those paths differ by partition (270 ps in the
# lane against 404 ps in the merge partition's early view), so a single
# delay in front of all partition pins left the lanes 95 to 140 ps ahead of
# the top's registers (top_route_q).
proc view_latency {master} {
  global abstract_dir
  set handle [open $abstract_dir/$master/${master}_SS.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      utl::error FLW 61 "The view of $master has no $type."
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc clock_means {} {
  global block partition_clocks
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [string match ICG* [$master getName]] \
          || ![in_mean_clock $inst]} {
      continue
    }
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
  set arrivals {}
  foreach iterm $partition_clocks {
    set inst [$iterm getInst]
    lappend arrivals [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] \
      + [view_latency [[$inst getMaster] getName]]}]
  }
  return [list [expr {$total / $count}] $arrivals]
}

# A delay buffer between an input pin and its net, placed at the pin.
proc insert_clock_delay {master input name} {
  set block [ord::get_db_block]
  set net [$input getNet]
  set delay [odb::dbInst_create $block $master $name]
  set delay_net [odb::dbNet_create $block $name]
  $delay_net setSigType CLOCK
  $input disconnect
  $input connect $delay_net
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delay_net
  set box [$input getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
}

# A port wired straight to a partition pin has no row for repair, so its
# setup at SS and its hold at FF rest on the partition's clock alone, and
# the corners do not scale alike: with the means balanced at SS the lanes'
# registers came about 50 ps after the top's at FF, and their engine data
# inputs missed hold by 53.9 ps (top_route_r). A partition with such ports
# is therefore placed by their slack. A later clock helps the setup of its
# inputs and the hold of its outputs, an earlier one the other two, and the
# partition moves while the group that a move helps is more than a step
# worse than the other. One without such ports follows the means.
proc worst_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc partition_moves {} {
  global partition_clocks feedthroughs clock_delay_step
  lassign [clock_means] registers arrivals
  set moves {}
  foreach iterm $partition_clocks arrival $arrivals {
    set name [[$iterm getInst] getName]
    lassign [dict get $feedthroughs $iterm] inputs outputs
    set offset [expr {$arrival - $registers}]
    if {[llength $inputs] + [llength $outputs] > 0} {
      set input_setup [worst_slack $inputs slack_max]
      set input_hold [worst_slack $inputs slack_min]
      set output_setup [worst_slack $outputs slack_max]
      set output_hold [worst_slack $outputs slack_min]
      utl::report [format "%s: %.1f ps on the means, feedthrough inputs %.1f ps setup and %.1f ps hold, outputs %.1f and %.1f ps." \
        $name $offset $input_setup $input_hold $output_setup $output_hold]
      set later [expr {min($input_setup, $output_hold)}]
      set earlier [expr {min($input_hold, $output_setup)}]
      lappend moves [expr {$later + $clock_delay_step < $earlier ? 1 : ($earlier + $clock_delay_step < $later ? -1 : 0)}]
    } else {
      utl::report [format "%s: %.1f ps on the means." $name $offset]
      lappend moves [expr {$offset < -$clock_delay_step / 2.0 ? 1 : ($offset > $clock_delay_step / 2.0 ? -1 : 0)}]
    }
  }
  return $moves
}

if {[llength $partition_clocks] > 0} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints
  set feedthroughs [dict create]
  foreach iterm $partition_clocks {
    set inst [$iterm getInst]
    set inputs {}
    set outputs {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set sta_pin [get_pins [$inst getName]/[[$pin getMTerm] getName]]
      if {[$pin isOutputSignal]} {
        lappend outputs $sta_pin
      } else {
        lappend inputs $sta_pin
      }
    }
    dict set feedthroughs $iterm [list $inputs $outputs]
  }
  set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
  set added 0

  # A buffer in front of the top's port buffer moves every partition earlier
  # against the top's registers, one in front of the partitions' buffer
  # moves them all later, and one at a partition pin moves that partition
  # alone.
  for {set stage 0} {$stage < 60} {incr stage} {
    set moves [partition_moves]
    if {-1 in $moves} {
      set inputs [list [[$block findInst clk_port_buffer] findITerm A]]
    } elseif {0 ni $moves} {
      set inputs [list [[$block findInst clk_partition_buffer] findITerm A]]
    } else {
      set inputs {}
      foreach iterm $partition_clocks move $moves {
        if {$move == 1} {
          lappend inputs $iterm
        }
      }
    }
    if {[llength $inputs] == 0} {
      break
    }
    foreach input $inputs {
      insert_clock_delay $delay_master $input clk_balance_$added
      incr added
    }
    detailed_placement -max_displacement {1000 100}
  }
  utl::report "Partition balance: $added delay buffers."
}

# EARLY CLOCKS
# A level's clock.tcl may name registers to clock ahead of the registers'
# mean (early_clock_patterns, early_clock_lead_ps), such as the top's reset
# copies beside the partitions' reset pins (tap_early_registers in
# flow/lib/clock_taps.tcl). Hold repair below then holds their paths.
if {[info exists early_clock_patterns]} {
  source flow/lib/clock_fixes.tcl
  source flow/lib/clock_taps.tcl
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  tap_early_registers $early_clock_patterns $early_clock_lead_ps $far_sink_limit \
    $clock_delay_buffer $clock_delay_step clk_early {estimate_parasitics -placement}
}

if {$scan_reorder} {
  source flow/scan/reorder.tcl
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1

# LEGALISATION
set displacement {1000 100}
detailed_placement -max_displacement $displacement

# SETUP AND HOLD REPAIR
# Port budgets now count from the tree's mean arrival, so the constraints are
# read again before repair.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $cts_setup_iterations
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20 -allow_setup_violations
detailed_placement -max_displacement $displacement
check_placement -verbose

report_stage 4_cts
save_stage 4_cts
