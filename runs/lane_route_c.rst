Lane rebuilt with the clock repairs in the clock stage
======================================================

The lane was rebuilt from its RTL on a new machine with ``make
route-global-agu_lane THREADS=6`` and ``make route-agu_lane THREADS=6
ROUTE_THREADS=10`` at ``017248a``. Synthesis and placement repeated
``lane_route_b`` exactly (47,723 cells after synthesis, 49,900 placed, 47.49%,
0.0 ps setup and -8.9 ps hold with ideal clocks).

Clock stage
-----------

The repairs that the routed repair made in ``runs/lane_route_eco_a.rst`` now
run in the clock stage, on wires estimated from the placement
(``flow/lib/clock_fixes.tcl``). The leaves are split first, where a register
sees more than 55 ps at SS, then the ungated registers get BUFx4f delay
buffers until their mean arrival meets the gated clusters'::

   Register clock slews at SS: worst 92.4 ps; over 50, 60, 70, 80 ps: 118, 22, 6, 3.
   5 clock leaves split at 55.0 ps (split).
   Register means at SS: ungated 216.3 ps, gated 301.6 ps.
   ...
   Register means at SS: ungated 303.9 ps, gated 298.7 ps.
   5 delay buffers ahead of the ungated registers (clk_regs_delay).

The port registers now stand at the mean arrival, against which the input
ports' minimum delay of 0 is counted, so hold repair had more to do. Most
of its buffers sit behind the input ports, traced back through buffers from
the global route's database (``hold*`` instances only)::

   811 port te_st_data
   610 port rsp_data
   203 cell u_staging
   108 cell u_element_queue
   105 cell u_req

============================== ================ ================
figure                         ``lane_route_b`` this run
============================== ================ ================
hold buffers, clock stage      2,209            4,529
setup WNS before hold repair   n/a              -2.0 ps
setup WNS, clock stage end     n/a              -30.4 ps
hold buffers, global route     1,059            1,247 + 4
setup WNS, global route end    -0.6 ps          -3.5 ps
hold WNS, global route end     -0.5 ps          0.0 ps
overflow                       0                0
cells, global route end        54,040           56,568
utilization, global route end  50.91%           52.19%
clock stage runtime            n/a              302 s
global route runtime           1,138 s          765 s
============================== ================ ================

The global route's setup repair started at -45.5 ps on
``u_req/u_gate_skid.u_icg_clone57/ENA`` (363 endpoints) and reached -1.6 ps
on the staging buffer registers; hold repair that keeps setup then started
at -22.7 ps on ``u_store_rotate/held_data[127]`` (1,678 endpoints), the
store stream's registers behind ``te_st_data``.

Detailed route
--------------

At ten threads the first four passes took 19, 22, 18 and 10 minutes, with a
peak of 20.8 GB::

   pass     0       1      2      3    4    5    6    7    8
   markers  27,114  6,031  5,644  528  188  143  132  129  113

From pass 13 two markers were left and from pass 16 one short stood alone,
``net9967`` against VDD on M3 at (39.33, 3.49) um, from the hold buffer
``hold9975`` to the port buffer ``input285`` beside the south edge::

   pass     9   10  11  12  13  14  15  16 to 52
   markers  72  32  11  11  2   2   2   1

The router kept it through every pass, each of the later ones walking the
whole lane in two to five minutes. At 18:52 it had been in its 53rd pass
for 72 minutes, at 80% of the pass, with its threads in the design-rule
checks of the stubborn tiles' workers and no line written since, so it was
stopped. The stage saves its database only at its end, so nothing after the
global route was kept.

The detailed route now stops after pass 20, and the routed repair routes
the nets of the markers left again and stops its own route at pass 30.
The stage was started again from the global route with that change and
repeated the first run's passes exactly, marker for marker::

   pass     0       1      2      3    4    ...  13  14  15  16 to 20
   markers  27,114  6,031  5,644  528  188  ...  2   2   2   1

It ended after pass 20 with the same short left, in 6,650 s (1 h 51 min at
ten threads, 20.99 GB peak). The routed wire length is 514,928 um with
671,540 vias, and ``check_antennas`` found 0 net and 0 pin violations.

Routed repair
-------------

``make views-agu_lane THREADS=6 ROUTE_THREADS=10`` went on into the routed
repair (parasitics extracted in 55 s in a session of their own). On the
extracted wires the ungated registers stayed at the gated mean, and only
two leaves still exceeded 70 ps::

   worst slack max -65.7
   worst slack min 0.7
   Register clock slews at SS: worst 90.3 ps; over 50, 60, 70, 80 ps: 152, 13, 3, 1.
   2 clock leaves split at 70.0 ps (split_eco).
   Register means at SS: ungated 326.3 ps, gated 330.6 ps.
   0 delay buffers ahead of the ungated registers (clk_regs_delay_eco).

============================== ================ ================
figure                         ``lane_route_b`` this run
============================== ================ ================
setup WNS at SS, routed        -36.2 ps         -65.7 ps
setup endpoints failing        430              475
hold WNS at FF, routed         -0.2 ps          +0.7 ps
ungated against gated mean     221.1 / 304.9 ps 326.3 / 330.6 ps
setup WNS after repair         n/a              -27.7 ps (13 endpoints)
hold buffers of the repair     n/a              32 (to +10.04 ps)
instances new, resized, moved  n/a              158
nets routed again              n/a              271
============================== ================ ================

Setup repair left 13 endpoints, the worst the enable of a staging buffer
clock gate (``u_staging/g_buffer[0].u_gate.u_icg_clone4/ENA``, -27.7 ps).
A gate's clock pin arrives a gate delay ahead of its registers, so its
enable has that much less time. Many of the repair's buffer insertions failed
(``RSZ-0075 makeBufferedNet failed``, for example on ``load_slew7801/Y`` and ``u_staging/_19240_/Y``). The repair's
detailed route left 3,234 markers after its first pass and 219 after its
second, and was at 198 at 30% of its third at 21:15.

Not run
-------

* The end of the repair's detailed route, and the fill, extraction, GDS,
  views and sign-off of this lane. Its sign-off figures are still those of
  ``lane_route_b`` and ``runs/lane_signoff_a.rst``.
* The -27.7 ps left on the clock-gate enables, which neither the clock
  stage nor the repair closes.
