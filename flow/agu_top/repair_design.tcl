source flow/lib/common.tcl
source flow/agu_top/groups.tcl
load_stage 3_1_global
set_dont_use $dont_use_cells

# FANOUT LIMIT
# scan_en reaches about 5,700 top flops and the five partitions, and each
# crossbar select about 520 flops. Slew repair alone strung scan_en through
# a chain of about 30 buffers (3.1 ns to u_lane3/scan_en). With a fanout
# limit repair_design builds a tree by location instead. The limit is set
# here only, so the constraints and sign-off see none.
set_max_fanout $max_fanout [current_design]

estimate_parasitics -placement
repair_design -verbose
report_floating_nets -verbose
join_groups

report_stage 3_2_repair
save_stage 3_2_repair
