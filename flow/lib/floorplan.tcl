source flow/lib/common.tcl

# NETLIST
read_physical_views
read_timing_views
read_verilog $out_dir/1_synth.v
link_design $design

# OUTLINE
# The die and core sizes come from the level's setup, so that the top can plan
# around fixed outlines.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layer_models
read_constraints
check_constraints {*/SI}

# MACROS, PINS AND KEEP-OUTS
source flow/$level/floorplan.tcl
check_macros

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
source flow/scan/swap.tcl

# POWER GRID
source flow/lib/pdn.tcl

report_stage 2_floorplan 0
save_stage 2_floorplan
