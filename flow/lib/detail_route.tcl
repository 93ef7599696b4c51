source flow/lib/common.tcl
load_stage 5_1_route_global
read_guides $out_dir/5_1_route.guide

# DETAILED ROUTE
# The lane's route was down to one marker by pass 16 and then spent over
# 37 more passes and two hours on it, the later ones stuck in the stubborn
# tiles' checks. The route stops after pass 20, or where a level's own file
# (flow/<level>/detail_route.tcl) sets route_end_iter, and the routed repair
# routes the nets of any marker left again.
set route_end_iter 20
if {[file exists flow/$level/detail_route.tcl]} {
  source flow/$level/detail_route.tcl
}
detailed_route -output_drc $out_dir/5_2_route_drc.rpt -output_maze $out_dir/5_2_maze.log \
  -drc_report_iter_step 10 -verbose 1 -droute_end_iter $route_end_iter
check_antennas -report_file $out_dir/5_2_antennas.rpt

save_stage 5_2_route
