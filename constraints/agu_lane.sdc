source [file join [file dirname [info script]] agu_mode.tcl]

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
source [file join [file dirname [info script]] agu_variation.tcl]

# STAGING MACROS
# The staging SRAMs have only a typical view, so their delays take 10%.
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
  # Layout: scan_en stays free so that shift paths get hold repair. It only
  # changes in shift, whose clock is ten times slower, so its paths get ten
  # functional periods for setup and keep their hold check at the same edge.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# PORT GROUPS
set engine_inputs [get_ports -filter "direction == input" te_*]
set engine_outputs [get_ports -filter "direction == output" te_*]
set reset_input [get_ports rst_n]
set link_inputs [get_ports -filter "direction == input" {scan_* desc_* hold err_clear req_* rsp_*}]
set link_outputs [get_ports -filter "direction == output" {scan_* desc_* busy error st_idle req_*}]

# DRIVERS AND LOADS
if {$drive_ports} {
  set_driving_cell -lib_cell $port_driver -pin Y [get_ports clk]
  set_driving_cell -lib_cell $port_driver -pin Y $reset_input
  set_driving_cell -lib_cell $port_driver -pin Y $engine_inputs
  set_driving_cell -lib_cell $port_driver -pin Y $link_inputs
}
set_load 4 $engine_outputs
set_load 10 $link_outputs

# BUDGETS
if {$sdc_mode eq "shift"} {
  set engine_budget 2500
  set reset_budget 2500
  set link_input_budget 2500
  set link_output_budget 2500
} else {
  set engine_budget 400
  set reset_budget 200
  set link_input_budget 500
  set link_output_budget 715
}
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# TENSOR ENGINE STREAMS
set_input_delay {*}$core -max $engine_budget $engine_inputs
set_input_delay {*}$core -min 0 $engine_inputs
set_output_delay {*}$core -max $engine_budget $engine_outputs
set_output_delay {*}$core -min 0 $engine_outputs

# TOP AND MERGE LINKS
set_input_delay {*}$core -max $link_input_budget $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max $link_output_budget $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# RESET COPY
set_input_delay {*}$core -max $reset_budget $reset_input
set_input_delay {*}$core -min 0 $reset_input
