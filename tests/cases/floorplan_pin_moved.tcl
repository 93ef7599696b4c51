# A placed lane with one tensor-engine pin moved from the north edge to the
# south edge. scripts/check_floorplan.tcl must reject it.
set out_dir $::env(OUT_DIR)
read_db build/agu_lane/3_1_global.odb
set block [ord::get_db_block]
set width [[$block getDieArea] dx]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
place_pin -pin_name {te_ld_data[0]} -layer M5 -location [list [expr {$width / $dbu / 2.0 + 0.012}] 0] \
  -pin_size {0.024 0.2} -force_to_die_boundary
write_db $out_dir/pin_moved.odb
