# STAGING CLOCK GATES
# The staging buffer's gates take their enable from rsp_valid, which arrives
# on the port budget and then crosses the lane, and on extracted wires they
# missed their check by up to 37 ps with their registers launching with 450
# ps or more to spare (run lane_route_c). Those registers take rsp_data
# straight from the port, so a gate is delayed only while its registers stay
# 7 ps inside the 47.15 ps window about the mean arrival. Without that guard
# sign-off of run lane_route_d put 69 of them 57 ps after the mean.
set gate_skew_pattern u_staging/g_buffer*.u_gate.u_icg*
set gate_skew_margin 50.0
set gate_skew_stages 4
set gate_skew_window 40.0

# ROUTE
# The repair's route works over the whole lane, about five minutes a pass at
# ten threads. In run lane_route_d its markers fell from 287 after pass 10
# to 10 after pass 20 and 6 after pass 30.
set eco_route_end_iter 20

# The route stopped 30% into its first pass with DRT-1231 on
# u_staging/buffer_high[475]$_DFF_P_/SE, whose net the repair had left routed
# (run lane_route_f). A second route in the same session, after taking up
# that net, started from 31,376 markers and ended with 2,319.
set eco_extra_nets {net9333}
