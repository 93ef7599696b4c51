set level $::env(LEVEL)
set database $::env(DB)

# TARGET
# The block's die is about 2:1, width over height, held to 1.8 to 2.2. The
# partitions' shapes follow from the top and have no ratio target here.
set ratio_low 1.8
set ratio_high 2.2

if {![file exists $database]} {
  puts "FAIL outline $level: $database does not exist"
  exit 2
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL outline $level: $database holds no block"
  exit 2
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# AREAS
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
if {$die_width <= 0 || $die_height <= 0} {
  puts "FAIL outline $level: the die of $database is empty"
  exit 2
}
set ratio [expr {$die_width / $die_height}]

puts [format "outline %s: die %.3f x %.3f um, %.1f um2" $level $die_width $die_height \
  [expr {$die_width * $die_height}]]
puts [format "outline %s: core %.3f x %.3f um, %.1f um2" $level $core_width $core_height \
  [expr {$core_width * $core_height}]]

# VERDICT
if {$level ne "agu_top"} {
  puts [format "INFO outline %s width over height %.3f, no ratio target at this level" $level $ratio]
  exit 0
}
if {$ratio < $ratio_low || $ratio > $ratio_high} {
  puts [format "FAIL outline %s width over height %.3f, outside %.1f to %.1f" $level $ratio $ratio_low $ratio_high]
  exit 1
}
puts [format "PASS outline %s width over height %.3f (%.1f to %.1f)" $level $ratio $ratio_low $ratio_high]
