# SUPPLY MARKER REPAIR
# The detailed route can leave a signal wire on a track that a supply via
# stack's landing pad reaches into by a few nanometres. In run lane_route_f
# the VDD pads of the M2 to M5 stack under an M5 stripe span x 93.327 to
# 93.417 um on M3, while the nearest M3 track's wires span 93.294 to 93.330
# um: net12306 took that track across two rails and shorted by 3 nm at each,
# and net14589 ended 3 nm short of the spacing rule on the other side. The
# routed repair takes up every net with a marker and routes it again, and
# those nets came back to the same tracks through its 20 passes.
#
# This stage starts from the routed repair. Each supply shape that a marker
# touches is covered by a routing obstruction on the marker's layer, widened
# by one track pitch on each side and with its edges between tracks, so that
# no track keeps a sliver of it. The marked nets' wires are taken up and
# routed again around the obstructions, which are then removed. Every other
# wire stays as it was. A level without supply markers passes through
# unchanged. The markers' report of the routed repair must exist: without it
# the stage fails.
source flow/lib/common.tcl
set in_stage 5_3_route_eco
load_stage $in_stage
source flow/$level/clock.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set report_file $out_dir/5_3_route_drc.rpt
if {![file exists $report_file]} {
  utl::error FLW 401 "$report_file is missing, so the supply markers are unknown."
}
set handle [open $report_file]
set text [read $handle]
close $handle

# MARKERS
# Each record is a type line, a sources line and a box line in um.
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
set dbu [$block getDbUnitsPerMicron]
set records [regexp -all -inline \
  {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
  $text]
set count [regexp -all {violation type:} $text]
if {[llength $records] != 8 * $count} {
  utl::error FLW 402 "Only [expr {[llength $records] / 8}] of $count markers in $report_file could be read."
}
set supply_markers {}
foreach {all type sources x1 y1 x2 y2 layer_name} $records {
  set supplies {}
  set signals {}
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source -> name]} {
      continue
    }
    set name [string map {\\ {}} $name]
    if {$name in $supply_nets} {
      lappend supplies $name
    } else {
      lappend signals $name
    }
  }
  if {[llength $supplies] > 0 && [llength $signals] > 0} {
    lappend supply_markers [list $type $supplies $signals \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] $layer_name]
  }
}
utl::report "$count markers after the routed repair, [llength $supply_markers] of them between a signal and a supply net."

# SUPPLY SHAPES
# The special wires of a supply net on one layer, plain and in vias, as
# absolute boxes.
proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] vx vy
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq $layer} {
          lappend boxes [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
                              [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
        }
      }
    }
  }
  return $boxes
}

proc touches {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# The edge between two tracks at or beyond a coordinate, on a layer whose
# tracks run along the other axis.
proc between_tracks {grid coordinate direction} {
  set previous {}
  foreach track $grid {
    if {$previous ne {} && $previous <= $coordinate && $coordinate <= $track} {
      if {$direction < 0} {
        return [expr {($previous + [lindex $grid [expr {[lsearch -exact $grid $previous] - 1}]]) / 2}]
      }
      return [expr {($track + [lindex $grid [expr {[lsearch -exact $grid $track] + 1}]]) / 2}]
    }
    set previous $track
  }
  return $coordinate
}

set obstructions {}
set covered [dict create]
set marked [dict create]
foreach marker $supply_markers {
  lassign $marker type supplies signals x1 y1 x2 y2 layer_name
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set spacing [$layer getSpacing]
  set reach [list [expr {$x1 - $pitch}] [expr {$y1 - $pitch}] [expr {$x2 + $pitch}] [expr {$y2 + $pitch}]]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  foreach supply $supplies {
    foreach box [supply_boxes [$block findNet $supply] $layer] {
      if {![touches $box $reach]} {
        continue
      }
      lassign $box bx1 by1 bx2 by2
      if {$vertical} {
        set tracks [lsort -integer -unique [$grid getGridX]]
        set bx1 [between_tracks $tracks [expr {$bx1 - $pitch}] -1]
        set bx2 [between_tracks $tracks [expr {$bx2 + $pitch}] 1]
        set by1 [expr {$by1 - $spacing}]
        set by2 [expr {$by2 + $spacing}]
      } else {
        set tracks [lsort -integer -unique [$grid getGridY]]
        set by1 [between_tracks $tracks [expr {$by1 - $pitch}] -1]
        set by2 [between_tracks $tracks [expr {$by2 + $pitch}] 1]
        set bx1 [expr {$bx1 - $spacing}]
        set bx2 [expr {$bx2 + $spacing}]
      }
      set key [list $layer_name $bx1 $by1 $bx2 $by2]
      if {[dict exists $covered $key]} {
        continue
      }
      dict set covered $key 1
      lappend obstructions [odb::dbObstruction_create $block $layer $bx1 $by1 $bx2 $by2]
      utl::report [format "Obstruction on %s over %s at x %.3f to %.3f um, y %.3f to %.3f um." \
        $layer_name $supply [expr {double($bx1) / $dbu}] [expr {double($bx2) / $dbu}] \
        [expr {double($by1) / $dbu}] [expr {double($by2) / $dbu}]]
    }
  }
  foreach signal $signals {
    dict set marked $signal 1
  }
}

if {[llength $supply_markers] == 0} {
  utl::report "No supply markers: the routed repair's database passes through unchanged."
  save_stage 5_4_marker_eco
  exit
}
if {[llength $obstructions] == 0} {
  utl::error FLW 403 "No supply shape was found at the supply markers of $report_file."
}

# A dry run stops here, after the markers and obstructions are reported.
if {[info exists ::env(MARKER_ECO_DRY)] && $::env(MARKER_ECO_DRY)} {
  exit
}

# ROUTE
# As in the routed repair, the incremental global route gives the taken-up
# nets their guides.
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30
global_route -start_incremental
set rerouted 0
foreach name [dict keys $marked] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 404 "Marked net $name is not in the database."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  utl::report "Net $name taken up."
}
utl::report "$rerouted nets routed again."
global_route -end_incremental -congestion_report_file $out_dir/5_4_congestion.rpt
detailed_route -output_drc $out_dir/5_4_route_drc.rpt -output_maze $out_dir/5_4_maze.log \
  -drc_report_iter_step 10 -verbose 1 -droute_end_iter 20
check_antennas -report_file $out_dir/5_4_antennas.rpt

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
utl::report "[llength $obstructions] obstructions removed."
save_stage 5_4_marker_eco
