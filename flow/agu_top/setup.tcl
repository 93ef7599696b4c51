set design agu_top

# SYNTHESIS
set parameters {}
set unit_modules {top_*}
set blackbox_modules {agu_lane agu_merge}
set blackbox_parameters {OPEN_LINES}
set clock_period_ps 943

# The reset synchronizers in top_reset are the only flops with an
# asynchronous reset, so the top frees that cell.
set dont_use_cells [lsearch -all -inline -not $dont_use_cells DFFASRHQN*]

# PARTITIONS
# Abstracts and timing models are written from the partitions' placed
# databases into build/abstract.
set partitions {agu_lane agu_merge}
set abstract_dir build/abstract
if {[info exists ::env(ABSTRACT_DIR)]} {
  set abstract_dir $::env(ABSTRACT_DIR)
}
foreach partition $partitions {
  lappend macro_lefs $abstract_dir/$partition/$partition.lef
}

# FLOORPLAN
# The die follows from the partitions' outlines and these margins.
set core_margin 1.08
set macro_halo 1.08
set north_margin 2.16               ;# lane row below the north edge
set south_margin 2.16               ;# merge strip above the south edge
set end_channel 6.912               ;# lane row to the west and east edges
set lane_channel 6.048              ;# between neighbouring lanes
set band_height 49.14               ;# crossbar band between lane row and merge strip
set west_width 95.04                ;# west fences, when the queue memory stands in the band
set queue_width 19.008              ;# queue fence beside the memory's pin edge
set queue_pin_strip 2.16            ;# rows cut between the memory's halo and the queue fence
set crossing_height 12.96           ;# crossing fence along the south of the slave's fence
# Floorplan trials give these from the environment.
foreach {name variable} {WEST_WIDTH west_width QUEUE_WIDTH queue_width QUEUE_PIN_STRIP queue_pin_strip
    CROSSING_HEIGHT crossing_height} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set placement_grid 0.432            ;# common multiple of the site and the M3 and M5 pitches

# ROUTING
# The top routes signals up to M7. M8 and M9 carry only power.
set top_routing_layer M7

# PINS
# Return pins take every other M7 track and stay clear of the M7 straps.
set return_pin_layer M7
set return_pin_step 2
set strap_clearance 0.1

# POWER GRID
set m7_strap {width 0.544 pitch 21.6 offset 5.4}
set m8_strap {width 1.6 pitch 10.8 offset 2.7}
set m9_strap {width 1.6 pitch 10.8 offset 2.7}

# PLACEMENT
set place_density 0.55
set place_phi_coef 1.03
set max_fanout 32                   ;# design repair only, for scan_en and the crossbar selects
set reset_copy_flop SDFHx4_ASAP7_75t_SL

# SCAN
# Top chains 0 to 7 continue the partitions' chains with the top's clk flops,
# chain 8 carries the hclk flops.
set scan_chains 8
set scan_sync_stages {*.meta$* *.meta}

# PARTITION VIEWS
# read_timing_views calls this in every stage, so that paths into and out of
# the lanes and the merge partition are timed at both corners.
proc read_level_views {} {
  global abstract_dir partitions
  foreach partition $partitions {
    read_liberty -corner ss $abstract_dir/$partition/${partition}_SS.lib
    read_liberty -corner ff $abstract_dir/$partition/${partition}_FF.lib
  }
}
