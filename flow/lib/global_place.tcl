source flow/lib/common.tcl
load_stage 2_floorplan
set_dont_use $dont_use_cells

# NETLIST CLEAN UP
# Synthesis buffers go before timing-driven placement, and every port gets a
# buffer of its own. Outputs must drive 10 fF within about 200 ps of the
# clock, so their buffers start at x4.
remove_buffers
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_$primary_suffix
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_$primary_suffix

# SCAN CHAINS
# A first pass without pins gives the flop locations for the chains and then
# the pins, so that scan_in and scan_out sit by their chains' ends.
global_placement -skip_io -density $place_density
source flow/scan/stitch.tcl
check_constraints
place_level_pins

# PLACEMENT
# A level may set the overflows (in percent) at which the placer's timing
# passes run (place_timing_overflows).
set timing_args {}
if {[info exists place_timing_overflows]} {
  set timing_args [list -timing_driven_net_reweight_overflow $place_timing_overflows]
}
global_placement -timing_driven -routability_driven -density $place_density {*}$timing_args

report_stage 3_1_global
save_stage 3_1_global
