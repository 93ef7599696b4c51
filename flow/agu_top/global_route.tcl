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

# The west fences get no adjustment of their own. Three quarters of M2
# there left overflow after 26 extra rounds (54 min), against 12 rounds for
# the whole route at the level's tenth (top_route_j), and the same on M3 to
# M5 made the router count 5 to 7 times their tracks (GRT-0114, a capacity
# of 0 reduced to 65,533).
source flow/lib/global_route.tcl
