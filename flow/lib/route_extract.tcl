source flow/lib/common.tcl
load_stage 5_2_route

# ROUTED PARASITICS
# Extracted in a session of its own, because the extractor rewrites the
# routed wires in memory, and a detailed route in the same session then
# stood at a million markers (runs/lane_route_eco_a.rst).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_2_route.spef
