# ECO LIMITS
# The idle counts join the coalescer, and its registers give the new flops
# their clock leaves and scan chains.
set eco_cell_limit 300
set eco_units {u_coalesce}

# CLOCK LEAVES
# A leaf takes at most five new flops, a quarter of the tree's clusters.
set eco_leaf_sinks 5

# REPAIR
set eco_setup_iterations 100

# ROUTE
# The route stops after pass 20 as in the routed repair, and any marker left
# goes to the DRC check.
set eco_route_end_iter 20
