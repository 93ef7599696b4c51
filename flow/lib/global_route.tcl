source flow/lib/common.tcl
load_stage 4_cts
set_dont_use $dont_use_cells
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# GLOBAL ROUTE
# The route must leave no overflow, so congestion is an error here.
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $out_dir/5_1_congestion.rpt

# REPAIR ON ROUTED PARASITICS
# The constraints are read again once the wires are estimated, so that port
# budgets count from the register nearest the routed tree's mean arrival.
set displacement {1000 100}
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $route_setup_iterations

# Hold buffers may not break setup. Where a port's data and a select share
# the last gate before a register, a buffer behind that gate delays both, so
# the repair has to take the data branch instead. Setup is then repaired
# once more without removing buffers, and hold checked again.
if {![info exists route_hold_repair]} {
  set route_hold_repair 1
}
if {$route_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $route_setup_iterations \
    -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
}
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_repair.rpt
check_placement -verbose

# REPAIR AFTER THE LAST LEGALISATION
# The incremental route takes the moved and new cells' nets again, and in a
# crowded fence often longer than the repair estimated them. A level that sets
# route_final_repair repairs once more on that route and legalises again, so
# that the saved database is the one repaired. Buffers are not removed, to
# keep the hold buffers.
#
# The incremental route gives new nets what the routed ones leave. In the
# merge partition's crowded arbiters it took a 90 um slot-grant net of the
# last repair three times its length through the lower layers, 351 ps of
# wire, and the stage read -345.4 ps where a new route of the same database
# read -104.8 ps. A level that sets route_fresh routes the whole design anew
# before the last repair and again after its legalisation, so that the
# repair and the saved guides see a negotiated route.
proc route_afresh {report} {
  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $report
  estimate_parasitics -global_routing
}

if {![info exists route_fresh]} {
  set route_fresh 0
}
if {[info exists route_final_repair] && $route_final_repair} {
  if {$route_fresh} {
    route_afresh $out_dir/5_1_congestion_fresh.rpt
  }
  report_stage 5_1_route_global_first 1 global_routing
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $route_setup_iterations \
    -skip_buffer_removal
  if {$route_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
  }
  report_worst_slack -max -digits 1
  report_tns -digits 1

  if {$route_fresh} {
    detailed_placement -max_displacement $displacement
    route_afresh $out_dir/5_1_congestion_final.rpt
  } else {
    global_route -start_incremental
    detailed_placement -max_displacement $displacement
    global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_final.rpt
  }
  check_placement -verbose
}

report_stage 5_1_route_global 1 global_routing
write_guides $out_dir/5_1_route.guide
save_stage 5_1_route_global
