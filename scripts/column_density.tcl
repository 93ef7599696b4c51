# Usage: DB=file.odb Y_RANGE="y0 y1" X_EDGES="x0 x1 x2 ..." openroad -no_init -exit scripts/column_density.tcl
# Cell area in each column between neighbouring X_EDGES within Y_RANGE (um),
# by the first level of each cell's name, over the column's area.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(Y_RANGE) y0 y1
set edges $::env(X_EDGES)

# COLUMNS
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set x0 [lindex $edges $index]
  set x1 [lindex $edges [expr {$index + 1}]]
  set modules [dict create]
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set module [lindex [split [$inst getName] /] 0]
    if {[$inst getGroup] eq "NULL"} {
      append module " (no fence)"
    }
    if {![dict exists $modules $module]} {
      dict set modules $module 0.0
    }
    dict set modules $module [expr {[dict get $modules $module] + $area}]
    set total [expr {$total + $area}]
  }
  puts [format "column %.3f to %.3f um: %.1f um2, %.2f of its area" $x0 $x1 $total \
    [expr {$total / ($x1 - $x0) / ($y1 - $y0)}]]
  foreach {module area} [lsort -stride 2 -index 1 -real -decreasing $modules] {
    if {$area >= 2.0} {
      puts [format "    %-24s %8.1f um2" $module $area]
    }
  }
}
