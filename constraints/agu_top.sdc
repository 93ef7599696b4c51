source [file join [file dirname [info script]] agu_mode.tcl]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
source [file join [file dirname [info script]] agu_variation.tcl]

# DESCRIPTOR QUEUE MACRO
# The queue SRAM has only a typical view, so its delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# SCAN ENABLE
if {$sdc_mode eq "func"} {
  # Functional capture: every scan mux selects its data input.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift: every scan mux selects its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Layout: scan_en stays free, so that repair also fixes the hold of the
  # shift paths. It changes only in shift, whose clocks are ten times slower,
  # so its paths get ten functional periods for setup and keep their hold
  # check at the launch edge, as in the partitions. A bound from the port is
  # used rather than a multicycle, because scan_en is timed against both
  # clocks and the crossing's one-period bound would outrank a multicycle on
  # its paths into the other clock.
  set_max_delay [expr {10 * $clk_period}] -from [get_ports scan_en]
}

# PORT GROUPS
set engine_inputs [get_ports -filter "direction == input" te*]
set engine_outputs [get_ports -filter "direction == output" te*]
set scratchpad_inputs [get_ports -filter "direction == input" sp*]
set scratchpad_outputs [get_ports -filter "direction == output" sp*]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_scan_inputs [get_ports {scan_in[8]}]
set fabric_scan_outputs [get_ports {scan_out[8]}]
set resets [get_ports {rst_n hresetn}]

# DRIVERS AND LOADS
if {$drive_ports} {
  set_driving_cell -lib_cell $port_driver -pin Y [get_ports {clk hclk scan_en}]
  set_driving_cell -lib_cell $port_driver -pin Y $resets
  set_driving_cell -lib_cell $port_driver -pin Y $engine_inputs
  set_driving_cell -lib_cell $port_driver -pin Y $scratchpad_inputs
  set_driving_cell -lib_cell $port_driver -pin Y $ahb_inputs
  set_driving_cell -lib_cell $port_driver -pin Y $core_scan_inputs
  set_driving_cell -lib_cell $port_driver -pin Y $fabric_scan_inputs
}
set_load 4 $engine_outputs
set_load 10 $scratchpad_outputs
set_load 5 $ahb_outputs
set_load 4 $core_scan_outputs
set_load 4 $fabric_scan_outputs

# PARTITION INPUT SLEW
# The partitions' timing models carry scalar setup and hold and no slew
# limit, so a long link into a partition passes with any slew (1.7 ns at
# u_lane3/desc_data after the clock tree of top_route_f). The kit's 320 ps
# limit is set on the whole design, which binds the partitions' pins too.
set_max_transition 320 [current_design]

# BUDGETS
# Scan ports have no functional budget. Outside shift they keep the share of
# the period that they have in shift (a fifth), so their paths stay timed.
if {$sdc_mode eq "shift"} {
  set engine_budget 2000
  set scratchpad_budget 2000
  set ahb_budget 2000
  set core_scan_budget 2000
  set fabric_scan_budget 2000
} else {
  set engine_budget 330
  set scratchpad_budget 470
  set ahb_budget 1000
  set core_scan_budget [expr {0.2 * $clk_period}]
  set fabric_scan_budget [expr {0.2 * $hclk_period}]
}
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# TENSOR ENGINE STREAMS
set_input_delay {*}$core -max $engine_budget $engine_inputs
set_input_delay {*}$core -min 0 $engine_inputs
set_output_delay {*}$core -max $engine_budget $engine_outputs
set_output_delay {*}$core -min 0 $engine_outputs

# SCRATCHPAD PORTS
set_input_delay {*}$core -max $scratchpad_budget $scratchpad_inputs
set_input_delay {*}$core -min 0 $scratchpad_inputs
set_output_delay {*}$core -max $scratchpad_budget $scratchpad_outputs
set_output_delay {*}$core -min 0 $scratchpad_outputs

# AHB-LITE
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN CHAINS
set_input_delay {*}$core -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max $fabric_scan_budget $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max $fabric_scan_budget $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs
set_input_delay {*}$core -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports scan_en] -add_delay
set_input_delay {*}$fabric -min 0 [get_ports scan_en] -add_delay

# RESETS
# The raw resets load only the asynchronous-reset flops of the reset
# synchronizers in top_reset, the only such flops in the design.
set reset_synchronizers [get_cells -hierarchical -filter "ref_name =~ DFFASR*" *]
# Asynchronous reset inputs: recovery at the synchronizers is bounded to one core period.
set_max_delay 943 -ignore_clock_latency -from $resets -to $reset_synchronizers
# Release is resynchronized by the second stage, so removal is not checked.
set_false_path -hold -from $resets -to $reset_synchronizers

# CLOCK CROSSINGS
# Fabric to core in top_cdc: request toggles into agu_sync first stages, and descriptor words held stable until the synchronized toggle loads them. One core period keeps the words ahead of the toggle.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Fabric to core: the two clocks are asynchronous, so there is no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Core to fabric in top_cdc: acknowledge toggles, read data and status held stable until the synchronized toggle loads them, and the core reset brought into the fabric domain.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Core to fabric: the two clocks are asynchronous, so there is no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
