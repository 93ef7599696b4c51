set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height 0.27

# STAGING MEMORIES
# The pair is stacked against the west edge from the south half, both
# mirrored so that their pin edges face east. Nearly all of the lane's wiring
# runs north and south, and over a memory only M5 carries it, so the memories
# keep to one side and leave the rest of the width to M3 and M5. Side by side
# at both edges they left a 50 um channel, and the detailed route of that
# floorplan needed 40 minutes for its first pass (runs/lane_route_a.rst).
set memories [find_macros fakeram7_64x256]
if {[llength $memories] != 2} {
  utl::error FLW 10 "Expected two fakeram7_64x256 in $design, found [llength $memories]."
}
set memory_height [expr {[[[lindex $memories 0] getMaster] getHeight] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set memory_y [expr {$core_bottom + round($macro_south / $row_height) * $row_height}]
set upper_y [expr {$memory_y + ceil(($memory_height + 2 * $macro_halo) / $row_height) * $row_height}]

place_macro -macro_name [[lindex $memories 0] getName] -location [list $core_left $memory_y] -orientation MY
place_macro -macro_name [[lindex $memories 1] getName] -location [list $core_left $upper_y] -orientation MY

# PINS
source flow/lib/pins.tcl
foreach entry $spread_pins {
  spread_bus_pins {*}$entry
}
place_level_pins
