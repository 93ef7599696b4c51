set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27

# STAGING MEMORIES
# The pair sits side by side in the south half, flush with the core's west and
# east edges, with the pin edges facing each other across the central channel.
set memories [find_macros fakeram7_64x256]
if {[llength $memories] != 2} {
  utl::error FLW 10 "Expected two fakeram7_64x256 in $design, found [llength $memories]."
}
set memory_width [expr {[[[lindex $memories 0] getMaster] getWidth] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set memory_y [expr {$core_bottom + round($macro_south / $row_height) * $row_height}]
set east_x [expr {$core_left + floor(($core_right - $core_left - $memory_width) / $site_width) * $site_width}]

place_macro -macro_name [[lindex $memories 0] getName] -location [list $core_left $memory_y] -orientation MY
place_macro -macro_name [[lindex $memories 1] getName] -location [list $east_x $memory_y] -orientation R0

place_level_pins
