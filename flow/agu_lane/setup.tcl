set design agu_lane

# SYNTHESIS
set parameters {}                 ;# the lane is built with its RTL defaults, as the top instances it
set unit_modules {lane_*}
set blackbox_modules {}
set clock_period_ps 943

# FLOORPLAN
set die_width 120.528
set die_height 152.28                ;# 48% of the core less macros at four open lines (runs/lane_place_e.rst)
set core_margin 1.08
set macro_halo 2.16
set macro_south 16.2               ;# rows kept under the memories for the request and return registers
set top_routing_layer M6

# PLACEMENT
set place_density 0.60
set repair_setup 1

# PINS
# Each entry is an edge, a span along it in um (empty for the whole edge) and
# the ports that go there.
set pin_plan {
  {top    {} {te_*}}
  {bottom {} {req_* rsp_* desc_* hold err_clear busy error st_idle clk rst_n scan_*}}
}

# The placer packed the 512 return data pins into 25 um of the south edge,
# and with their input and hold buffers the cells there covered 84% of the
# rows, where the detailed route left 676 markers after ten passes (run
# lane_route_e). The bus is spread bit by bit under the staging memories.
set spread_pins {{bottom 4.0 64.0 rsp_data* {M3 M5}}}

# SCAN
set scan_chains 8
set scan_sync_stages {*.meta$* *.meta}
