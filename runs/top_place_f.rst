Top placed on the 78.84 um merge strip
======================================

The top placed again by ``make abstracts top-place TOP_THREADS=3`` on a new
machine, with the placed abstracts of ``lane_route_f`` (the lane's
3_place) and of the merge partition at 479.358 x 78.84 um with its link
rows (``merge_route_c``'s 3_place, rebuilt at b6f2c51). The floorplan
derives the die from the partitions' outlines::

   die_um 514.080 284.580
   merge_um 479.358 78.840 at 17.280 2.160
   lane_row_y_um 130.140

The outline is 1.806 to 1, and the queue memory stands in the band's west
end as before.

First try
---------

The routability-driven global placement, unchanged from ``top_place_e``,
did not converge. Its routability loop ran 14 rounds, each inflating the
cells of the congested bins and going back to a snapshot. The return
fences were inflated past their room::

   [INFO GPL-0053] Target density 1.0381 exceeds the maximum allowed 0.9900 in group return_u_lane1.

Once the fences and the queue and west regions had finished (iteration
2,860), the top-level region stood at 0.38 overflow, and from iteration
2,970 its wire length grew from 9.8e5 to 4.7e6 um while the density
penalty rose to 1e29::

   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 7342. Placement may have failed to converge.

The layout picture of that database showed the top-level cells spread over
the lanes and the merge strip and the band empty. Design repair then
inserted 79,910 buffers (11,159 slew violations), and the run was stopped
in detailed placement.

Fix
---

``flow/agu_top/global_place.tcl`` now places by density alone, keeping the
slow penalty growth. The top's own cells cover 11% of the core, and the
band's global route left no overflow in ``top_route_c`` and ``top_route_e``,
so the routability mode has little to gain there.

Results
-------

=================================== ================= =================
figure                              first try         this run
=================================== ================= =================
global placement, iterations        7,342, diverged   883, converged
slew violations in design repair    11,159            1,925
buffers from design repair          79,910            3,721
return port buffers moved           stopped           3,466
placed WNS at SS (estimate)         \                 -44.6 ps
placed TNS at SS                    \                 -0.137 ns
hold WNS at FF                      \                 0.0 ps
cells / utilization                 \                 31,478 / 14.23%
=================================== ================= =================

.. image:: top_place_f.png

The placed top: the band holds the top's cells, with the return fences
under the lanes and the queue and AHB-Lite fences beside the queue memory.

The figures rest on the placed abstracts with ideal partition clocks and
the typical-only memory view, so they are estimates. The clock tree needs
the lane's final views of ``lane_route_f``, which do not exist yet, and did
not run on this placement.

On this placement, ``make outline channels vt-share`` printed::

   PASS outline agu_top width over height 1.806 (1.8 to 2.2)
   PASS channels: 10 channels, widest 6.912 um (u_lane3 right to die right edge), limit 10 um
   PASS vt_share agu_top SLVT 15.74% of 23140 cells (at most 35%)

With the merge's spread data pins
---------------------------------

The merge partition's data pins moved (``runs/merge_route_d.rst``), so the
abstract and the top were placed again on the new merge 3_place
(``make abstracts top-place TOP_THREADS=3`` at 03a89f8's merge setup). The
global placement converged in 877 iterations. Design repair inserted 3,366
buffers, and 3,052 return port buffers were moved above their pins. The
top then reads -82.7 ps at SS (TNS -0.351 ns), hold met, 31,110 cells at
13.92%. A timing report of that database at SS (placement parasitics,
ideal clocks) lists as worst, in the ``clk`` group::

    sp1_rsp_ready (output)                445.00  527.68  -82.68 (VIOLATED)
    u_lane3/desc_data[50] (agu_lane)      852.30  915.41  -63.11 (VIOLATED)
    u_lane3/desc_data[26] (agu_lane)      841.51  901.28  -59.77 (VIOLATED)
    u_xbar/lane_data[376]$_DFF_P_/D       889.32  893.84   -4.52 (VIOLATED)

``sp1_rsp_ready`` comes from the crossbar's request registers through two
fanout buffers of 38 and 32 loads and an OR5 to a port with a 470 ps output
budget. The ``desc_data`` paths run from the queue at the band's west end
to lane 3 at the east end, the same links that led after the global route
of ``top_route_e``.
