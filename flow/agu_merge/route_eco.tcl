# ROUTE
# A pass of the repair's route works over the whole strip, 20 to 37 minutes
# in the first five passes of the partition's own route at 12 threads
# (merge_route_h). That route came down to 42 markers by pass 20, so the
# repair's route stops there too and leaves any marker to the DRC check.
set eco_route_end_iter 20

# The repair's nets get guides from a whole new global route of the strip
# (route_eco_fresh in flow/lib/route_eco.tcl). The incremental round took
# about 1 h 45 min on 5,163 nets and gave up the clock roots' wide rule in
# a trial on merge_route_h's detailed route, where the stage's whole global
# route takes about six minutes at eight threads (runs/merge_route_k.rst).
set route_eco_fresh 1
