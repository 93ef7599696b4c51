source flow/lib/common.tcl
source flow/agu_top/groups.tcl
source flow/agu_top/back_end.tcl
source flow/agu_top/partition_m7.tcl
source flow/agu_top/view_obstructions.tcl
source flow/lib/clock_tree.tcl
