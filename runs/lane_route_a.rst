Lane global and detailed route
==============================

``make route-agu_lane THREADS=6`` from the clock-tree database of
``runs/lane_clock_a.rst`` (run H3), with the global-route settings of
``6cfaf44``: an adjustment of 0.25 on M2, M4 and M6 and none on the vertical
layers M3 and M5.

Global route
------------

The route finished without overflow::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2      364140     179579   49.32%      0
   M3      709221     410293   57.85%      0
   M4      402480      97215   24.15%      0

Repair on the routed parasitics found 582 setup misses (-68.2 ps) and brought
them to -33.5 ps, then 1,126 hold buffers took setup back to -71.4 ps:

================================ ============== ===============
figure                           after the tree after the route
================================ ============== ===============
cells                            56,076         58,577
utilization                      52.12%         53.39%
WNS at SS (layout mode)          -20.0 ps       -71.4 ps
TNS at SS                        -0.156 ns      -0.871 ns
hold WNS at FF                   0.0 ps         0.0 ps
================================ ============== ===============

The worst paths run from ``u_staging/tail[0]`` into the write inputs of the
second staging memory, which sits on a leaf of its own at the lane's east
edge. The hold buffers on the memory's 512 write-data inputs lengthen the
fanout of the write select.

Detailed route
--------------

The first pass of the detailed router took 40 minutes and ended with 39,494
violations; the second pass ran at about 70 minutes a pass. The session
ended before the router converged, so nothing was saved beyond
``5_1_route_global.odb``.

Diagnosis and next steps
------------------------

With the vertical layers at full capacity in the global route, the detailed
router meets the congestion that the global route no longer shows. Almost
all of the lane's wiring runs north and south, and the two staging memories
side by side at both edges leave a 50 um channel for M3 over the memory band
(``runs/lane_clock_a.rst`` has the overflow map: all of it between y = 19
and 95 um). The next pass stacks both memories against the west edge, which
leaves about 87 um of the width to M3 and M5 (29% more vertical tracks in the
memory band), and routes with an adjustment of 0.10 on M3 and M5.

Not run: fill, extraction, GDS, views and sign-off of the lane.
