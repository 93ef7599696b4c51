set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# DATA MEMORIES
# Back to back at the centre of the strip: bytes 0 to 31 in the western one
# with its pins facing west, bytes 32 to 63 in the eastern one mirrored so
# that its pins face east.
set memories [find_macros fakeram7_64x256]
if {[llength $memories] != 2} {
  utl::error FLW 11 "Expected two fakeram7_64x256 in $design, found [llength $memories]."
}
set memory_width [expr {[[[lindex $memories 0] getMaster] getWidth] / double($dbu)}]
set centre [expr {$core_left + round(($die_width / 2 - $core_left) / $site_width) * $site_width}]
set west_x [expr {$centre - ceil($memory_width / $site_width) * $site_width}]
set memory_y [expr {$core_bottom + $row_height}]

set low [lindex [lmap inst $memories {expr {[string match $low_memory [$inst getName]] ? $inst : [continue]}}] 0]
set high [lindex [lmap inst $memories {expr {[string match $high_memory [$inst getName]] ? $inst : [continue]}}] 0]
if {$low eq "" || $high eq ""} {
  utl::error FLW 13 "No data memory matches $low_memory or $high_memory."
}
place_macro -macro_name [$low getName] -location [list $west_x $memory_y] -orientation R0
place_macro -macro_name [$high getName] -location [list $centre $memory_y] -orientation MY

# MASK REGISTER FILE
# West of the low data memory, mirrored so that its pins face the memory's
# pin edge across one shared channel.
set regfiles [find_macros fakeregfile_64x64]
if {[llength $regfiles] != 1} {
  utl::error FLW 12 "Expected one fakeregfile_64x64 in $design, found [llength $regfiles]."
}
set regfile [lindex $regfiles 0]
set regfile_width [expr {[[$regfile getMaster] getWidth] / double($dbu)}]
set regfile_height [expr {[[$regfile getMaster] getHeight] / double($dbu)}]
set regfile_x [expr {$west_x - round(($regfile_channel + $regfile_width) / $site_width) * $site_width}]
set regfile_y [expr {$core_top - ceil(($regfile_height + $row_height) / $row_height) * $row_height}]
place_macro -macro_name [$regfile getName] -location [list $regfile_x $regfile_y] -orientation MY

place_level_pins
