source flow/lib/common.tcl
source flow/agu_top/groups.tcl
source flow/agu_top/back_end.tcl
source flow/agu_top/partition_m7.tcl
source flow/agu_top/view_obstructions.tcl

# HOLD
# On global-route parasitics the top's hold repair ran 1 h 50 min on 1,636
# endpoints without ending, then failed in its own legalisation (run
# top_route_g). Until it is bounded, the clock stage's hold repair stands
# alone, and the hold left over is seen in this stage's report.
set route_hold_repair 0
source flow/lib/global_route.tcl
