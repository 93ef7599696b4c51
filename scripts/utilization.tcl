set level $::env(LEVEL)
set database $::env(DB)

# TARGET
# The partitions are held to 48% with two points either way. The top has no
# utilization target, so its figure is only reported.
set target 48.0
set band 2.0
set partitions {agu_lane agu_merge}

if {![file exists $database]} {
  puts "FAIL utilization $level: $database does not exist"
  exit 2
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL utilization $level: $database holds no block"
  exit 2
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# CORE LESS MACROS
# Only the part of a macro inside the core is taken off.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$width > 0 && $height > 0} {
    set macro_area [expr {$macro_area + double($width) * $height}]
  }
  incr macros
}
set free [expr {($core_area - $macro_area) / $dbu / $dbu}]
if {$free <= 0} {
  puts "FAIL utilization $level: no core area outside the macros"
  exit 2
}

# STANDARD CELLS AND TAPS
# Fillers and decaps fill the rows after routing and are not logic.
set cell_area 0.0
set cells 0
set taps 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    incr fill
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
  } else {
    incr cells
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set used [expr {100.0 * $cell_area / $free}]

puts [format "utilization %s: %d cells and %d taps, %.1f um2 over %.1f um2 of core less %d macros" \
  $level $cells $taps $cell_area $free $macros]
puts [format "utilization %s: %d fillers and decaps left out" $level $fill]

# VERDICT
set low [expr {$target - $band}]
set high [expr {$target + $band}]
if {$level ni $partitions} {
  puts [format "INFO utilization %s %.2f%%, no target at this level" $level $used]
  exit 0
}
if {$used < $low} {
  puts [format "FAIL utilization %s %.2f%%, below %.0f%% (target %.0f%%, %.0f to %.0f)" \
    $level $used $low $target $low $high]
  exit 1
}
if {$used > $high} {
  puts [format "FAIL utilization %s %.2f%%, above %.0f%% (target %.0f%%, %.0f to %.0f)" \
    $level $used $high $target $low $high]
  exit 1
}
puts [format "PASS utilization %s %.2f%% (target %.0f%%, %.0f to %.0f)" $level $used $target $low $high]
