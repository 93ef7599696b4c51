source flow/lib/common.tcl
source flow/agu_top/groups.tcl
load_top_stage 3_1_global
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_design -verbose
report_floating_nets -verbose
join_groups

report_stage 3_2_repair
save_stage 3_2_repair
