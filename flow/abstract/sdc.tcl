source flow/lib/kit.tcl

# FUNCTIONAL CONSTRAINTS
# The hand-off SDC is the functional mode's, written flat after the tree, so
# that port delays count from the clock's mean arrival at the registers.
set level $::env(LEVEL)
set level_dir [expr {[info exists ::env(LEVEL_DIR)] ? $::env(LEVEL_DIR) : "build/$level"}]
foreach file [concat [kit_liberty SS] $macro_liberty] {
  read_liberty $file
}
read_db $level_dir/6_final.odb
source $platform_dir/setRC.tcl
read_spef $level_dir/6_final.spef
set ::clock_tree_built 1
set ::agu_sdc_mode func
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
