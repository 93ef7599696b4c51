source flow/lib/common.tcl
load_stage 5_1_route_global
read_guides $out_dir/5_1_route.guide

# DETAILED ROUTE
detailed_route -output_drc $out_dir/5_2_route_drc.rpt -output_maze $out_dir/5_2_maze.log \
  -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $out_dir/5_2_antennas.rpt

save_stage 5_2_route
