set level $::env(LEVEL)
set database $::env(DB)

# TARGET
set limit 35.0

if {![file exists $database]} {
  puts "FAIL vt_share $level: $database does not exist"
  exit 2
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL vt_share $level: $database holds no block"
  exit 2
}

# CELLS BY THRESHOLD
# The kit's suffix names the flavour (_R, _L, _SL). Macros and partitions
# are not counted, nor are fillers, decaps and taps, which carry no logic.
set counts [dict create R 0 L 0 SL 0]
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict set unknown $name 1
    continue
  }
  dict incr counts $flavour
}
if {[dict size $unknown] > 0} {
  puts "FAIL vt_share $level: cells of no known flavour: [lrange [dict keys $unknown] 0 9]"
  exit 2
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  puts "FAIL vt_share $level: no standard cells in $database"
  exit 2
}

foreach {flavour label} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $flavour]
  puts [format "vt_share %s: %-4s %7d cells %6.2f%%" $level $label $count [expr {100.0 * $count / $total}]]
}
puts "vt_share $level: $skipped fillers, decaps and taps left out"

# VERDICT
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL vt_share %s SLVT %.2f%% of %d cells, above %.0f%%" $level $share $total $limit]
  exit 1
}
puts [format "PASS vt_share %s SLVT %.2f%% of %d cells (at most %.0f%%)" $level $share $total $limit]
