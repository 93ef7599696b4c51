# The top's legalisation and repair wrappers hold its fences and rows, so
# the generic routed repair runs with them in place.
source flow/lib/common.tcl
source flow/agu_top/groups.tcl
source flow/agu_top/back_end.tcl
source flow/lib/route_eco.tcl
