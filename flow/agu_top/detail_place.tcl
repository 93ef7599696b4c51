source flow/lib/common.tcl
load_top_stage 3_2_repair
set_dont_use $dont_use_cells

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
join_groups
detailed_placement
check_placement -verbose

report_stage 3_place
save_stage 3_place
