source flow/lib/common.tcl
# EXTRACTED PARASITICS OF A ROUTED STAGE
# The parasitics of the stage named by EXTRACT_STAGE, for the timing repair
# that follows it. As in route_extract.tcl, the extraction has a session of
# its own, because the extractor rewrites the routed wires in memory.
set stage $::env(EXTRACT_STAGE)
load_stage $stage
source flow/lib/net_names.tcl
rename_instance_nets [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
