set design agu_merge

# SYNTHESIS
set parameters {}
set unit_modules {merge_*}
set blackbox_modules {}
set clock_period_ps 943

# FLOORPLAN
# The strip keeps its length under the four lanes. Its height is set by the
# east-west wiring, not by the 48% target: at 58.32 um the global route did
# not converge, so the strip takes 76 rows more, about the most that the top's
# outline allows (runs/merge_route_b.rst).
set die_width 479.358
set die_height 78.84
set core_margin 1.08
set macro_halo 2.16
set regfile_channel 16.2           ;# between the mask register file and the low data memory
set low_memory *u_data_low*        ;# bytes 0 to 31
set high_memory *u_data_high*      ;# bytes 32 to 63
set top_routing_layer M6

# The check fence stands at the centre between the memories, with rows
# free along both long edges for the lane and port registers. Its width
# follows from its cells at the given density within its columns.
set fence_density 0.48
set fence_column_width 8.64
set fence_channel 2.16
set fence_rows_south 20
set fence_rows_north 16
set fence_members {u_check/* {u_in/check_addr\[*} u_pending/*}
set fence_outside {u_pending/pipe_data_q* u_pending/pipe_mask_q* u_pending/u_pipe_gate* u_pending/u_admit_gate*}

# Lanes 1 and 2 stand above the strip, side by side about its centre, and
# lanes 0 and 3 beyond them.
set lane_width 120.528
set lane_channel 6.048

# PLACEMENT
# The placer packs the check fence to this density, which sets the wiring
# density of the compare as well.
set place_density 0.50
# The placer's timing pass runs once, at 64% overflow. On the 78.84 um strip
# the buffers that its second pass kept (about 7,500 new cells at 20%) made
# the wire length grow 15 times, and the placer diverged (GPL-0305). Kept
# from neither pass, the buffers came back in design repair with the
# placement at -831.7 ps (runs/merge_route_b.rst).
set place_timing_overflows 64
set repair_setup 1
# Repair still meets paths that only an RTL change removes (runs/merge_place_b.rst),
# so it is cut off rather than left to run for hours.
set repair_setup_iterations 400

# PINS
# The first entry that names a port places it. Each lane's request link
# comes down onto the north edge below its lane. The byte halves of the
# scratchpad data sit on the side of the memory that holds them, between
# its pin edge and the centre, and the port control below the check fence.
set centre [expr {$die_width / 2}]
set lane_pitch [expr {$lane_width + $lane_channel}]
set lane1_west [expr {$centre - $lane_channel / 2 - $lane_width}]
set lane2_west [expr {$centre + $lane_channel / 2}]
set west_memories 60.0             ;# low memory, channel and mask register file
set east_memory 36.0               ;# high memory
set pin_plan [list \
  [list top [list 0 [expr {$lane1_west - $lane_channel}]] {lane0_req_*}] \
  [list top [list $lane1_west [expr {$lane1_west + $lane_width}]] {lane1_req_*}] \
  [list top [list $lane2_west [expr {$lane2_west + $lane_width}]] {lane2_req_*}] \
  [list top [list [expr {$lane2_west + $lane_pitch}] $die_width] {lane3_req_*}] \
  [list top [list [expr {$centre - 10}] [expr {$centre + 10}]] {clk rst_n scan_* wr_idle*}] \
  [list bottom [list [expr {$centre - 20}] [expr {$centre + 20}]] {sp*_req_valid sp*_req_write sp*_req_addr* sp*_req_tag* sp*_req_credit}] \
  [list bottom [list $west_memories $centre] {sp*_req_mask[0:31]}] \
  [list bottom [list $centre [expr {$die_width - $east_memory}]] {sp*_req_mask[32:63]}]]

# The placer packed 878 of the low half's data pins into x = 60 to 80 um and
# 917 of the high half's into x = 400 to 440 um, beside the mask register
# file and the memories, where the global route after the tree left all of
# its 1,627 overflow (x = 52 to 80 um, y = 0 to 8 um). Each half is spread
# bit by bit over 120 um from its memory's side, about 8.5 pins a um as in
# the lane.
set spread_pins [list \
  [list bottom $west_memories [expr {$west_memories + 120}] {sp*_req_data[0:255]} {M3 M5}] \
  [list bottom [expr {$die_width - $east_memory}] [expr {$die_width - $east_memory - 120}] {sp*_req_data[256:511]} {M3 M5}]]

# SCAN
set scan_chains 8
set scan_sync_stages {*.meta$* *.meta}
