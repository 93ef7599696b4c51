source flow/lib/common.tcl
source flow/agu_top/groups.tcl
source flow/agu_top/back_end.tcl
source flow/lib/clock_tree.tcl
