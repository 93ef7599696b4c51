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

# The top's chains run through the partitions, so they keep their order.
set scan_reorder 0

# PARTITION BALANCE
set partition_clock_spacing 60
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_delay_step 15

# Only clk's registers count in the mean arrivals that the balance, the
# early clocks and the tree repairs aim at, since hclk is asynchronous.
set mean_clock clk

# EARLY CLOCKS
# The reset copies stand beside each partition's reset pin, far from the
# rest of the register tree, and the partitions' views give the reset pins
# setup arcs of their whole reset fan-out. Reached from a far leaf they
# missed setup by 68.8 ps with 150 ps of hold slack at FF (top_route_l).
# Each is clocked from its tree 20 ps ahead of the registers' mean through
# buffers of its own; on the clock-tree database of top_route_l that gave
# setup slack of 48.7 to 122.5 ps on the five reset pins and hold of -14.1
# to 33.0 ps before hold repair.
set early_clock_patterns {u_reset/lane_rst_n* u_reset/merge_rst_n*}
set early_clock_lead_ps 20.0

# FEEDTHROUGHS
# A port that runs straight into a partition has no row between its pin and
# the partition's, so repair leaves its net alone. The hold of these links
# rests on the partition's own input margin.
set feedthroughs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set top_pins 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr top_pins
    }
  }
  if {$top_pins == 0} {
    lappend feedthroughs [$net getName]
  }
}
set_dont_touch [get_nets $feedthroughs]

# REPAIR
# Hold is met with 10 ps to spare, because the block's hold reads a few ps
# worse in flat timing than alone. The kit's hold buffers are freed: a port
# input at the mean arrival needs about 40 ps at FF on every register later
# than the mean, which is one HB4xp67 or three BUFx2.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set hold_margin_ps 10
set hold_setup_margin_ps 10
set cts_setup_iterations 300

# GLOBAL ROUTE
# The top's cells take about 15% of its rows, so the router keeps nine tenths
# of every layer. After the tree and three rip-up rounds the overflow was
# 24,396 at a quarter and 3,692 at a tenth, most of it in the band and at its
# west end.
set route_adjustment 0.10
set route_layer_adjustments {}
set route_setup_iterations 200

# Clock wires run on M4 and above, as the tree was built for. On all layers
# the router laid the trunks mostly on M2 and M3 (clknet_3_7_0_clk_root 137
# of 201 um), and the top's registers came 31 to 119 ps later than on the M5
# estimate, the partitions' clock pins only 26 to 57 ps later. Hold fell
# from -16.1 to -103.5 ps, and the return ports lost setup.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
