source flow/lib/common.tcl
source flow/agu_top/groups.tcl
load_top_stage 3_2_repair
set_dont_use $dont_use_cells

# Return-port buffers that global placement left over the merge strip must
# climb about 50 um to the band, further than the default 100 rows.
detailed_placement -max_displacement {500 250}
optimize_mirroring
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF.
# scan_en reaches 5,700 top flops and the partitions through the buffer
# chain that repair_design builds. The layout mode times its setup at the
# functional clock, which neither sign-off mode does (func holds it at 0,
# shift runs at 10 ns), and setup repair stalled on it for 700 passes at
# -1,153 ps. Its setup is reported before repair and then left out; its
# hold is repaired.
report_checks -corner ss -path_delay max -from [get_ports scan_en] -format end -group_path_count 5 \
  > $out_dir/3_place_scan_en.rpt
set_false_path -setup -from [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
join_groups
detailed_placement -max_displacement {500 250}
check_placement -verbose

report_stage 3_place
save_stage 3_place

