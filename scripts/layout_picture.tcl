# Usage: IMAGE_DB=x.odb IMAGE_PNG=x.png IMAGE_WIDTH=480 openroad -no_init -exit -gui scripts/layout_picture.tcl
read_db $::env(IMAGE_DB)

# Cells coloured by module, wiring and supply hidden
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {{Misc/Module view} true}
# Without an area the offscreen view has no size and the write fails
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
