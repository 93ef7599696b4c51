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

# Tree repairs after the build (flow/lib/clock_fixes.tcl). Leaves are split
# where their registers see more than leaf_slew_limit_cts at SS on estimated
# wires, and leaf_slew_limit on routed ones; the estimate reads low, since
# clock wires are estimated on M5. The ungated registers get BUFx4f delay
# buffers, about 15 ps each at SS, until they meet the gated ones' mean.
set clock_fixes 1
set leaf_slew_limit_cts 55.0
set leaf_slew_limit 70.0
set ungated_delay_buffer BUFx4f_ASAP7_75t_L
set ungated_delay_step 15

# The chains are ordered again by clock leaf once the tree stands.
set scan_reorder 1

# REPAIR
# Hold is met with 10 ps to spare, because the block's hold reads a few ps
# worse in flat timing than alone.
set hold_margin_ps 10
set cts_setup_iterations 300

# GLOBAL ROUTE
set route_adjustment 0.25
# Nearly all of the lane's wiring runs north and south, while M2, M4 and M6
# stay below a third used, so the vertical layers keep more of their tracks.
set route_layer_adjustments {M3 0.10 M5 0.10}
set route_setup_iterations 200
