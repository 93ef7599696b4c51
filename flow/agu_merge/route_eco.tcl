# ROUTE
# A pass of the repair's route works over the whole strip, 20 to 37 minutes
# in the first five passes of the partition's own route at 12 threads
# (merge_route_h). That route came down to 42 markers by pass 20, so the
# repair's route stops there too and leaves any marker to the DRC check.
set eco_route_end_iter 20
