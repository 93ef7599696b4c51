source flow/lib/kit.tcl

set partition $::env(PARTITION)
set placed_db $::env(PLACED_DB)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# ONE CORNER
# With two corners loaded, the fast model would take the slow corner's
# clock-to-output and hide hold misses at the top.
foreach file [concat [kit_liberty $corner] $macro_liberty] {
  read_liberty $file
}
read_db $placed_db
source $platform_dir/setRC.tcl

# A routed partition brings its clock tree and its extracted wires. A view
# written early from the clock-tree database (CLOCK_TREE=1) brings the tree
# on wires estimated from the placement.
set routed [info exists ::env(SPEF)]
set tree [expr {$routed || ([info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE))}]
if {$tree} {
  set ::clock_tree_built 1
}

# CONSTRAINTS
# The views are written without driving cells, because write_timing_model
# counts the clock driver into every arc. scan_en stays free, so that the
# shift paths through the partition keep their arcs.
set ::agu_sdc_views 1
set ::agu_sdc_mode layout
utl::teeStringBegin
read_sdc constraints/$partition.sdc
set messages [utl::teeStringEnd]
if {[regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $messages] > 0} {
  utl::error FLW 61 "constraints/$partition.sdc names objects that $partition does not have."
}

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} elseif {$tree} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}
report_checks -path_delay max -digits 1 > $out_dir/${partition}_$corner.rpt
report_checks -path_delay min -digits 1 >> $out_dir/${partition}_$corner.rpt

write_timing_model -library_name ${partition}_$corner -cell_name $partition $out_dir/${partition}_$corner.lib.tmp
file rename -force $out_dir/${partition}_$corner.lib.tmp $out_dir/${partition}_$corner.lib
