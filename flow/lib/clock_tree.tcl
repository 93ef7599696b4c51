source flow/lib/common.tcl
load_stage 3_place
set_dont_use $dont_use_cells
source flow/$level/clock.tcl

# CLOCK LEAVES
# The leaf net of a built tree whose driver stands nearest to a box, found
# below the net that the tree was built on, through its buffers only.
proc nearest_clock_leaf {root box} {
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
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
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

# MEMORY CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked memories
# well ahead of their registers. Their clock pins leave the net for the
# build and join the register tree's nearest leaf afterwards.
set memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    if {[llength [get_clocks -quiet -of_objects [get_nets [$net getName]]]] == 0} {
      continue
    }
    lappend memory_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::report "[llength $memory_clocks] memory clock pins taken off the tree build."

# TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_sink_cluster_size \
  -repair_clock_nets

foreach entry $memory_clocks {
  lassign $entry iterm root
  set leaf [nearest_clock_leaf $root [$iterm getBBox]]
  $iterm connect $leaf
  utl::report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$leaf getName]."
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
