set design agu_merge

# SYNTHESIS
set parameters {}
set unit_modules {merge_*}
set blackbox_modules {}
set clock_period_ps 943

# FLOORPLAN
# The strip is as tall as a memory plus one row above and below it. Its
# length follows from the synthesized area at 48%.
set die_width 479.358
set die_height 49.68
set core_margin 1.08
set macro_halo 2.16
set regfile_channel 16.2           ;# between the mask register file and the low data memory
set low_memory *u_data_low*        ;# bytes 0 to 31
set high_memory *u_data_high*      ;# bytes 32 to 63
set top_routing_layer M6

# Lanes 1 and 2 stand above the strip, side by side about its centre.
set lane_width 120.528
set lane_channel 6.048

# PLACEMENT
set place_density 0.60
set repair_setup 1
# Repair still meets paths that only an RTL change removes (runs/merge_place_b.rst),
# so it is cut off rather than left to run for hours.
set repair_setup_iterations 400

# PINS
# The first entry that names a port places it. The byte halves of the
# scratchpad data sit under the memory that holds them.
set centre [expr {$die_width / 2}]
set half_channel [expr {$lane_channel / 2}]
set pin_plan [list \
  [list left {} {lane0_req_*}] \
  [list right {} {lane3_req_*}] \
  [list top [list [expr {max(0.0, $centre - $half_channel - $lane_width)}] [expr {$centre - $half_channel}]] {lane1_req_*}] \
  [list top [list [expr {$centre + $half_channel}] [expr {min($die_width, $centre + $half_channel + $lane_width)}]] {lane2_req_*}] \
  [list top [list [expr {$centre - 10}] [expr {$centre + 10}]] {clk rst_n scan_* wr_idle*}] \
  [list bottom [list [expr {$centre - 20}] [expr {$centre + 20}]] {sp*_req_valid sp*_req_write sp*_req_addr* sp*_req_tag* sp*_req_credit}] \
  [list bottom [list 0 $centre] {sp*_req_data[0:255] sp*_req_mask[0:31]}] \
  [list bottom [list $centre $die_width] {sp*_req_data[256:511] sp*_req_mask[32:63]}]]

# SCAN
set scan_chains 8
set scan_sync_stages {*.meta$* *.meta}
