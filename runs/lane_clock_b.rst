Lane with stacked staging memories
==================================

The lane placed again with both staging memories stacked against its west
edge (``flow/agu_lane/floorplan.tcl`` of ``ebb4470``), then taken through the
clock stage and the global route by ``make route-global-agu_lane THREADS=6``.
The global route gives M3 and M5 an adjustment of 0.10 again.

Results
-------

================================ ================= =================
figure                           memories at both  stacked at the
                                 edges (H3)        west edge
================================ ================= =================
cells, placed                    50,823            49,900
utilization, placed              48.11%            47.49%
WNS at SS, placed (layout mode)  0.0 ps            0.0 ps
cells after the tree             56,076            52,959
utilization after the tree       52.12%            50.36%
WNS at SS after the tree         -20.0 ps          -22.7 ps
TNS at SS after the tree         -0.156 ns         -1.624 ns
hold buffers of the tree stage   2,478             2,209
================================ ================= =================

The global route of the stacked floorplan finished without overflow at an
adjustment of 0.10 on M3 and M5, where the side-by-side floorplan needed no
adjustment at all::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2      363214     169564   46.68%      0
   M3      618920     366765   59.26%      0
   M4      401543      92001   22.91%      0
   M5      474354     209769   44.22%      0
   M6      297526      17815    5.99%      0

Setup repair on the routed parasitics went from -68.8 ps (395 endpoints)
to -7.0 ps (4 endpoints). Hold repair then added 1,049 buffers and left
-72.0 ps (TNS -0.773 ns), 54,026 cells and 50.91% utilization. The worst
paths run from ``rsp_slot[0]`` into the staging buffer's registers: hold
repair may break setup (``-allow_setup_violations``), and the input's
minimum delay of 0 at the mean arrival meets registers clocked later than the
mean, so it takes its hold buffers on the same branch that setup needs. The
next step is hold repair that keeps setup, and the return registers' clock
brought to the mean arrival.

The first run of this floorplan's clock stage read -143.7 ps. Each clock
gate kept its first cluster of registers but stayed where the placer had put
it, so ``u_staging/g_buffer[1].u_gate.u_icg`` drove one far register with
256 ps of clock slew, and hold repair put seven buffers on that register's
data path. The original gate now moves to its cluster's centre like its
copies.

.. image:: lane_clock_b.png

The detailed route was started on this database at the end of the session.
Its first pass stood at 40% with 5,331 violations after 18 minutes, where the
first floorplan's stood at 40% with 9,733 violations after 25 minutes; the
session ended before the pass did.

Not run to the end: the detailed route. Not run: fill, GDS and sign-off of
this database.
