# ECO LIMITS
# The bank-group select changes in the same-line check and in each arbiter.
set eco_cell_limit 300
set eco_units {u_check u_arb*}
set eco_leaf_sinks 5

# REPAIR
set eco_setup_iterations 100

# ROUTE
set eco_route_end_iter 20

# BASE GROUP
# The base revision's group is the line address's two low bits.
set eco_base_group {group[0] line_addr[0] group[1] line_addr[1]}
