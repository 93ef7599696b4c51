source flow/lib/common.tcl
load_stage 3_2_repair
set_dont_use $dont_use_cells

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# SETUP REPAIR
# Both corners are loaded, so every repair is judged at SS and checked at FF.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

report_stage 3_place
save_stage 3_place

# CONGESTION
# A global route of the placed database, for its overflow only.
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -allow_congestion -congestion_report_file $out_dir/3_place_congestion.rpt
