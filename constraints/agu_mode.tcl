# MODE
# Sign-off sets SIGNOFF_MODE. The layout flow sets ::agu_sdc_mode to "layout",
# which times the func clocks with scan_en left free so that shift paths get
# hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::agu_sdc_mode]} {
  set sdc_mode $::agu_sdc_mode
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift layout}} {
  error "SDC mode '$sdc_mode' is none of func, shift, layout"
}

# PERIODS
if {$sdc_mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  set clk_period 943
  set hclk_period 2000
}

# DRIVERS
# Timing views are written without driving cells, because write_timing_model
# would add the clock driver's delay to every arc.
set port_driver BUFx2_ASAP7_75t_R
set drive_ports [expr {!([info exists ::agu_sdc_views] && $::agu_sdc_views)}]
