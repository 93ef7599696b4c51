# STAGING CLOCK GATES
# The staging buffer's gates take their enable from rsp_valid, which arrives
# on the port budget and then crosses the lane, and on extracted wires they
# missed their check by up to 37 ps with their registers launching with 450
# ps or more to spare (run lane_route_c). Their registers are not port
# registers, so moving their clock leaves the port window alone.
set gate_skew_pattern u_staging/g_buffer*.u_gate.u_icg*
set gate_skew_margin 50.0
set gate_skew_stages 4
