# ECO LIMITS
# The bank-group select changes in the same-line check and in each arbiter.
set eco_cell_limit 300
set eco_units {u_check u_arb*}
