# The placed top with lane 1 moved 5.184 um east, which widens the channel
# from lane 0 to 11.232 um. scripts/channels.tcl must reject it.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane [$block findInst u_lane1]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + round(5.184 * $dbu)}] $y
$lane setPlacementStatus FIRM
write_db $::env(OUT_DIR)/channels_wide.odb
