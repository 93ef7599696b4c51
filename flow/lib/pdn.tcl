add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Supply pins are the M6 straps, where the top's grid lands from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORY GRID
# The memories' supply pins are M4 bars across the whole macro. M5 straps
# over each macro pick them up and join the M6 straps above.
# The core stripes stop at the grid's halo, which is one row narrower than
# the placement halo, so that the rail on the placement halo's edge still
# gets its via stacks. With the halos equal, the VSS rail at y 15.12 um
# under the lane's u_stage_mem0 had none west of x 39.18 um and dropped 2.47%
# (run lane_route_f).
set grid_halo [expr {$macro_halo - 0.27}]
define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

check_supplies
