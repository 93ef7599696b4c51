# CLOCK TREE
# Clock wires are estimated on M5, whose resistance is far below the
# platform's default clock estimate.
set_wire_rc -clock -layer M5
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_sink_cluster_size 20

# Every clock gate drives at most one cluster of registers.
set gate_cluster_size 16
set gate_clone_master ICGx5_ASAP7_75t_L
# A lane's compare address registers stand in the check fence, far from the
# rest of its gate's registers, and are spread over 100 um of it. A cluster
# is also cut until it spans at most this much (runs/merge_route_a.rst).
set gate_cluster_span 30.0

# Tree repairs after the build (flow/lib/clock_fixes.tcl), as in the lane.
# The ungated registers keep a subtree of their own, which is delayed to the
# gated registers' mean. With the gate copies and the registers as sinks of
# one tree (-no_insertion_delay) there was no such subtree, and the skew was
# no better (runs/merge_route_a.rst).
set clock_fixes 1
set leaf_slew_limit_cts 55.0
set leaf_slew_limit 70.0
set ungated_delay_buffer BUFx4f_ASAP7_75t_L
set ungated_delay_step 15

# The chains are cut again by the placed flops' x and ordered by clock leaf
# once the tree stands.
set scan_reorder 1
set scan_restripe 1

# REPAIR
# Hold is met with 10 ps to spare, because the block's hold reads a few ps
# worse in flat timing than alone.
set hold_margin_ps 10
set cts_setup_iterations 300

# GLOBAL ROUTE
set route_adjustment 0.25
# Nearly all of the strip's wiring runs east and west, while M3 and M5 stay
# below two thirds used, so M4 and M6 keep more of their tracks. M2 keeps the
# quarter for pin access.
set route_layer_adjustments {M4 0.10 M6 0.10}
set route_setup_iterations 200
# The last legalisation's incremental route lengthened the check's nets by
# about 100 ps of setup after the repair had run (runs/merge_rtl_d.rst), so
# setup is repaired once more on that route.
set route_final_repair 1
# The incremental routes of that repair detoured new nets through the
# arbiters, so the repair and the saved guides use fresh routes of the whole
# strip (runs/merge_route_j.rst).
set route_fresh 1
