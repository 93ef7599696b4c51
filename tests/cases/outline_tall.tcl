# The placed top with its die raised to 300 um, a ratio of 1.714.
# scripts/outline.tcl must reject it.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 300 * $dbu}]]
write_db $::env(OUT_DIR)/outline_tall.odb
