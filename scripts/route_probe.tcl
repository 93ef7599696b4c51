# Usage: openroad -exit scripts/route_probe.tcl, with LEVEL, OUT_DIR (the
# level's build folder), SDC_FILE, THREADS, PROBE_DIR and PROBE_PASSES, and
# ABSTRACT_DIR at the top. Runs the first passes of the detailed route on the
# global route's database and writes where its markers lie, so that a route
# that converges slowly can be read without waiting for its end.
source flow/lib/common.tcl
set probe_dir $::env(PROBE_DIR)
set passes $::env(PROBE_PASSES)
file mkdir $probe_dir
load_stage 5_1_route_global
read_guides $out_dir/5_1_route.guide

detailed_route -output_drc $probe_dir/route_drc.rpt -verbose 1 -droute_end_iter $passes

# MARKER MAP
# Markers are counted in 5 um bins by their centre. The map's CSV has the
# rows of scripts/density_picture.py, with each bin's share of the fullest.
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set bin_size 5.0
set handle [open $probe_dir/route_drc.rpt]
set text [read $handle]
close $handle
set counts [dict create]
set layers [dict create]
set types [dict create]
set total 0
foreach {match type x0 y0 x1 y1 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  set key [expr {int(($x0 + $x1) / 2.0 / $bin_size)}],[expr {int(($y0 + $y1) / 2.0 / $bin_size)}]
  dict incr counts $key
  dict incr layers $layer
  dict incr types $type
  incr total
}
set reported [regexp -all {violation type:} $text]
if {$reported != $total} {
  puts "route_probe: FAIL, $reported markers in the report and $total parsed"
  exit 1
}
set fullest 1
dict for {key count} $counts {
  set fullest [expr {max($fullest, $count)}]
}
set csv [open $probe_dir/markers.csv w]
set die [$block getDieArea]
puts $csv [format "die,%s,%.3f,%.3f,%.3f,%.3f,0" [$block getName] \
  [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $csv [format "block,%s,%.3f,%.3f,%.3f,%.3f,0" [$inst getName] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
dict for {key count} $counts {
  lassign [split $key ,] column row
  puts $csv [format "bin,%s_%s,%.3f,%.3f,%.3f,%.3f,%.4f" $column $row [expr {$column * $bin_size}] [expr {$row * $bin_size}] \
    [expr {($column + 1) * $bin_size}] [expr {($row + 1) * $bin_size}] [expr {double($count) / $fullest}]]
}
close $csv

# SUMMARY
set summary [open $probe_dir/markers.rpt w]
puts $summary "markers $total after the passes up to $passes"
puts $summary "fullest 5 um bin: $fullest markers"
foreach {name table} [list layer $layers type $types] {
  foreach {item count} [lsort -stride 2 -index 1 -integer -decreasing $table] {
    puts $summary [format "%-6s %-20s %7d" $name $item $count]
  }
}
set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
puts $summary "fullest bins (x, y of the lower left corner in um):"
foreach {key count} [lrange $ranked 0 39] {
  lassign [split $key ,] column row
  puts $summary [format "  %6.1f %6.1f %6d" [expr {$column * $bin_size}] [expr {$row * $bin_size}] $count]
}
close $summary
puts "route_probe: $total markers, map in $probe_dir/markers.csv"
