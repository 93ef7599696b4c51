# ECO LIMITS
# The idle-close counter goes on the coalescer's allocate loop. New cells are
# placed beside the coalescer, whose density is held below the average.
set eco_cell_limit 300
set eco_units {u_coalesce}
