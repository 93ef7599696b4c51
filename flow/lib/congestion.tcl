source flow/lib/common.tcl
load_stage 3_place

# A global route of the placed database, for its overflow only. Nothing is
# saved.
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -allow_congestion -verbose -congestion_report_file $out_dir/3_place_congestion.rpt
