# ROUTE
# On the strip the later passes cost 5 to 14 minutes each for a few hundred
# markers: at b385408 the route read 1,033 markers after pass 12
# (runs/merge_route_j.rst), and at 0a36953 its 20 passes took 2.5 hours
# alone (runs/merge_route_i.rst). The routed repair takes up every net with
# a marker and routes it again with the repair's own nets, so the
# partition's route stops after pass 14 and leaves the rest to it
# (runs/merge_route_k.rst).
set route_end_iter 14
