# Usage: sta -no_init -exit scripts/flat_timing.tcl, with MODE (func or shift),
# CORNER (SS or FF), REPORT, and optionally TOP_DIR, LANE_DIR, MERGE_DIR.
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/agu_top"}]
set lane_dir [expr {[info exists ::env(LANE_DIR)] ? $::env(LANE_DIR) : "build/agu_lane"}]
set merge_dir [expr {[info exists ::env(MERGE_DIR)] ? $::env(MERGE_DIR) : "build/agu_merge"}]
set ::env(SIGNOFF_MODE) $mode
set lane_copies {u_lane0 u_lane1 u_lane2 u_lane3}

# LIBRARIES
# One corner a session, as in sign-off.
source flow/lib/kit.tcl
suppress_message STA 1212
suppress_message STA 1111
foreach file [concat [kit_liberty $corner] $macro_liberty] {
  read_liberty $file
}

# NETLISTS
foreach file [list $lane_dir/6_final.v $merge_dir/6_final.v $top_dir/6_final.v] {
  if {![file exists $file]} {
    puts "flat_timing: FAIL, $file is missing"
    exit 1
  }
  read_verilog $file
}
link_design agu_top

# PARASITICS
# Each copy of the lane takes the lane's own extraction under its path.
proc read_parasitics {file args} {
  if {![file exists $file]} {
    puts "flat_timing: FAIL, $file is missing"
    exit 1
  }
  read_spef {*}$args $file
}
read_parasitics $top_dir/6_final.spef
foreach copy $lane_copies {
  read_parasitics $lane_dir/6_final.spef -path $copy
}
read_parasitics $merge_dir/6_final.spef -path u_merge

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/agu_top.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PERIOD_SCALE)]} {
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    create_clock -name [get_property $clock full_name] -period [expr {$period * $::env(PERIOD_SCALE)}] \
      [get_property $clock sources]
  }
  set_propagated_clock [all_clocks]
}

# RESULTS
report_checks -path_delay max -group_path_count 10 -digits 1 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -digits 1 -format full_clock_expanded >> $report
set annotated [sta::with_output_to_variable report_parasitic_annotation]
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set unannotated 0
regexp {Found (\d+) unannotated drivers} $annotated -> unannotated
set verdict [expr {$setup >= 0 && $hold >= 0 && $unannotated == 0 ? "PASS" : "FAIL"}]
puts [format "flat_timing %s %s: setup %.1f ps, hold %.1f ps, %d unannotated drivers, %s" \
  $mode $corner $setup $hold $unannotated $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
