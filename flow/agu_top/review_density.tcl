source flow/lib/common.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $out_dir
set bin_size 5.0

# ZONES
# At the top, cells are summed by the zone their centre falls in. The
# corners lie beside the merge strip, the band between strip and lane row.
set zones {}
set merge [$block findInst u_merge]
set lane [$block findInst u_lane0]
if {$merge ne "NULL" && $lane ne "NULL"} {
  set die [$block getDieArea]
  set strip [$merge getBBox]
  set row_bottom [[$lane getBBox] yMin]
  dict set zones west_corner [list [$die xMin] [$die yMin] [$strip xMin] [$strip yMax]]
  dict set zones east_corner [list [$strip xMax] [$die yMin] [$die xMax] [$strip yMax]]
  dict set zones band [list [$die xMin] [$strip yMax] [$die xMax] $row_bottom]
  dict set zones lane_row [list [$die xMin] $row_bottom [$die xMax] [$die yMax]]
}

# CELL AREA BY ZONE AND BIN
set core [$block getCoreArea]
set bin [expr {round($bin_size * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set bins [dict create]
set zone_area [dict create]
set zone_cells [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]
  dict set bins $key [expr {[dict exists $bins $key] ? [dict get $bins $key] + $area : $area}]
  dict for {zone box} $zones {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set zone_area $zone [expr {[dict exists $zone_area $zone] ? [dict get $zone_area $zone] + $area : $area}]
      dict incr zone_cells $zone
      break
    }
  }
}
if {$unplaced > 0} {
  utl::error FLW 90 "$unplaced cells are not placed, so no density can be measured."
}

# FIGURES
set handle [open $out_dir/density.rpt w]
puts $handle [format "%-24s %s" design [$block getName]]
puts $handle [format "%-24s %.1f" cell_area_um2 [cell_area]]
puts $handle [format "%-24s %.2f" utilization_pct [utilization]]
dict for {zone box} $zones {
  lassign $box x0 y0 x1 y1
  set area [expr {[dict exists $zone_area $zone] ? [dict get $zone_area $zone] : 0.0}]
  set cells [expr {[dict exists $zone_cells $zone] ? [dict get $zone_cells $zone] : 0}]
  puts $handle [format "%-24s %8d cells %10.1f um2 in %.1f x %.1f um" $zone $cells $area \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}
set peak 0.0
dict for {key area} $bins {
  set peak [expr {max($peak, $area / ($bin_size * $bin_size))}]
}
puts $handle [format "%-24s %.2f" peak_bin_density $peak]
close $handle

# PICTURE DATA
# Outlines of the die, partitions, memories and regions, then one line a bin.
set handle [open $out_dir/density.csv w]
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
dict for {key area} $bins {
  lassign [split $key ,] column row
  set x0 [expr {[$core xMin] / double($dbu) + $column * $bin_size}]
  set y0 [expr {[$core yMin] / double($dbu) + $row * $bin_size}]
  puts $handle [format "bin,,%.3f,%.3f,%.3f,%.3f,%.3f" $x0 $y0 [expr {$x0 + $bin_size}] [expr {$y0 + $bin_size}] \
    [expr {$area / ($bin_size * $bin_size)}]]
}
close $handle
puts [exec cat $out_dir/density.rpt]
