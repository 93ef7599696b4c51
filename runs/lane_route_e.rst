Lane detailed route on the staging swap RTL, stopped at a hot spot
=================================================================

The staging swap RTL (``runs/lane_rtl_swap.rst``) was taken through the
clock stage and the global route again on the flow of ``4aed055``, with
``make route-global-agu_lane THREADS=4``, and then into the detailed route
at ``ROUTE_THREADS=8``. The synthesis and placement stamps matched those of
``lane_rtl_swap``, so only the clock stage and the global route ran. Both
repeated that run's figures exactly:

=============================== ==================
figure                          this run
=============================== ==================
hold buffers of the clock stage 6,015
setup after the tree            -11.9 ps
setup after the global route    0.0 ps (flow figure)
hold after the global route     0.0 ps
overflow                        0
cells                           58,458
utilization (flow figure)       54.09%
clock stage / global route      476 s / 1,081 s
=============================== ==================

Detailed route
--------------

The route cleared far more slowly than that of ``lane_route_d``, which was
down to 508 markers after its fourth pass::

   pass        0      1      2      3      4      5      6      7      8      9      10
   markers  23165   7592   6925   1633   1110   1009   1002   1000    901    794    676

All 676 markers of the report after pass 10 lie in one spot of 12 by 7.5 um
at the south edge (x = 30.2 to 42.6 um, y = 1.7 to 9.2 um): 303 end-of-line
keep-outs, 168 shorts, 69 spacing, 66 cut spacing, 60 end-of-line spacing
and 10 cut shorts, from M2 to M5. This is the spot where the six markers of
``lane_route_d`` survived, so the cause was already there on the RTL before
the staging change.

Read on the global-route database, the spot is the middle of the return
data bus. The placer put the 512 ``rsp_data`` pins between x = 6.2 and
62.3 um, and 408 pins of the bus and its neighbours fall within x = 25 to
55 um. Each bit has an input buffer and most have hold buffers right behind
it, because the staging flops take ``rsp_data`` with a minimum input delay
of 0 counted from the mean clock arrival:

=================================== ============== ===================
window at the south edge            x = 30 to 50   x = 70 to 90 (ref.)
=================================== ============== ===================
cells                               1,402          627
cell area over 200 um2 of rows      168.7 um2      108.1 um2
hold buffers (BUFx2)                438
other BUFx2, mostly port buffers    399
scan flops                          165
=================================== ============== ===================

At 84% of the rows, with 20 pins a micron on M3 and M5 above them, the
router had no room for the buffers' pins. The route was stopped after pass
10, at 06:45, since twenty passes would have left hundreds of markers in the
spot for the routed repair to carry.

Fix
---

The return data bus is now spread bit by bit over x = 4 to 64 um of the
south edge, on M3 and M5 alternately, before the other pins are placed
(``flow/lib/pins.tcl``, ``spread_pins`` in ``flow/agu_lane/setup.tcl``).
That is 8.5 pins a micron, under the staging memories and the rows kept
below them, and the bus's buffers and flops follow their pins along it.
The hold buffers themselves are not fewer, and the lane stays above its
utilization band. The run of the new floorplan is ``lane_route_f``.

Not run
-------

Passes 11 to 20 of the detailed route, the routed repair, the final stage,
the views and the sign-off run. No timing was read on routed wires.
