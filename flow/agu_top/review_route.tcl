source flow/lib/common.tcl
file mkdir $out_dir
read_timing_views
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# LAYERS
# The kit's adjustment of a quarter, on the level's own layers, unless the
# probe is given the stage's own.
set_layer_models
set adjustment 0.25
if {[info exists ::env(ADJUSTMENT)]} {
  set adjustment $::env(ADJUSTMENT)
}
set_global_routing_layer_adjustment M2-$top_routing_layer $adjustment
if {$design eq "agu_top"} {
  source flow/agu_top/groups.tcl
  source flow/agu_top/partition_m7.tcl
  source flow/agu_top/view_obstructions.tcl
  add_view_obstructions
}

# GLOBAL ROUTE
# A short run with few rip-up rounds shows where the overflow sits.
set iterations 50
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iterations $::env(ROUTE_ITERATIONS)
}
set step_args {}
if {[info exists ::env(GRID_ORIGIN)]} {
  lappend step_args -grid_origin $::env(GRID_ORIGIN)
}
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
  foreach {layer value} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $value
  }
}
if {[info exists ::env(REPORT_STEP)]} {
  lappend step_args -congestion_report_iter_step $::env(REPORT_STEP)
}
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $iterations \
  -congestion_report_file $out_dir/congestion.rpt {*}$step_args
set route_log [utl::teeStringEnd]

# WATCHED AREAS
# The top watches its crossbar band, split at the west fence's east edge,
# and what lies over and between the partitions. A marker counts in the
# first area that holds its centre.
set areas {}
if {$design eq "agu_top"} {
  set strip [[$block findInst u_merge] getBBox]
  set row_bottom [[[$block findInst u_lane0] getBBox] yMin]
  set die [$block getDieArea]
  set fence_east [$die xMin]
  foreach region [$block getRegions] {
    if {[string match return_* [$region getName]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      set fence_east [expr {max($fence_east, [$box xMax])}]
    }
  }
  dict set areas band_west [list [list [$die xMin] [$strip yMax] $fence_east $row_bottom]]
  dict set areas band [list [list $fence_east [$strip yMax] [$die xMax] $row_bottom]]
  set lanes {}
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set box [[$block findInst $name] getBBox]
    lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set areas lanes $lanes
  dict set areas lane_row [list [list [$die xMin] $row_bottom [$die xMax] [$die yMax]]]
  dict set areas strip [list [list [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]]]
  dict set areas south [list [list [$die xMin] [$die yMin] [$die xMax] [$strip yMax]]]
} else {
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set areas macros $boxes
}

# CONGESTION MARKERS
# Each marker of the report is a congested tile with its layer and overflow.
set markers {}
set handle [open $out_dir/congestion.rpt]
set overflow 0
foreach line [split [read $handle] \n] {
  if {[regexp {overflow:\s*(-?[0-9]+)} $line -> value]} {
    set overflow $value
  }
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    lappend markers [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $layer $overflow]
  }
}
close $handle

set handle [open $out_dir/overflow.rpt w]
puts $handle "design [$block getName]"
foreach line [split $route_log \n] {
  if {[regexp {^(Layer|-+|M[0-9]|Total)\s} $line]} {
    puts $handle $line
  }
}
puts $handle [format "%-10s %8s %10s %s" area markers overflow layers]
set counted {}
dict for {area boxes} $areas {
  set count 0
  set sum 0
  set layers {}
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 layer value
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {[dict exists $counted $marker]} {
      continue
    }
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        incr count
        incr sum $value
        dict incr layers $layer
        dict set counted $marker 1
        break
      }
    }
  }
  puts $handle [format "%-10s %8d %10d %s" $area $count $sum $layers]
}
puts $handle [format "%-10s %8d" all [llength $markers]]
close $handle

# PICTURE DATA
set handle [open $out_dir/congestion.csv w]
proc outline {handle kind name box} {
  global dbu
  puts $handle [format "%s,%s,%.3f,%.3f,%.3f,%.3f,0" $kind $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
outline $handle die [$block getName] [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    outline $handle block [$inst getName] [$inst getBBox]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    outline $handle region [$region getName] $box
  }
}
foreach marker $markers {
  lassign $marker x0 y0 x1 y1 layer value
  puts $handle [format "bin,%s,%.3f,%.3f,%.3f,%.3f,%.3f" $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {min(1.0, 0.3 + 0.1 * $value)}]]
}
close $handle

save_stage global_route
puts [exec cat $out_dir/overflow.rpt]
