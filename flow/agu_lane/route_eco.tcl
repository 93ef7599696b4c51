# STAGING CLOCK GATES
# The staging buffer's gates take their enable from rsp_valid, which arrives
# on the port budget and then crosses the lane, and on extracted wires they
# missed their check by up to 37 ps with their registers launching with 450
# ps or more to spare (run lane_route_c). Those registers take rsp_data
# straight from the port, so they are port registers, and the delay moves
# them away from the mean arrival: sign-off of run lane_route_d put 69 of
# them 57 ps after it, against 47.15 ps.
set gate_skew_pattern u_staging/g_buffer*.u_gate.u_icg*
set gate_skew_margin 50.0
set gate_skew_stages 4
