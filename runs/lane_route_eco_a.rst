Lane repair on the routed database
==================================

A first run of the repair stage ``flow/lib/route_eco.tcl`` (``make
route-eco-agu_lane THREADS=6``, commit ``da30b3e``) on the lane's detailed
route of ``lane_route_b``. The stage was meant to close the misses of
``runs/lane_signoff_a.rst`` on the routed wires: the port registers' spread
around the mean clock arrival, setup and hold on the routed parasitics, and
the slew misses. Its repairs worked, but its detailed route did not, and the
run was stopped.

Clock balance
-------------

The tree builder put the 554 registers without a clock gate on a subtree of
their own (``clk_root_regs``, driven by ``clkbuf_regs_0_``), which the
extracted lane clocks at a mean of 221.1 ps at SS against 311.7 ps for the
8,320 gated registers. Six ``BUFx4f`` went in front of ``clkbuf_regs_0_``::

   Register means at SS: ungated 257.0 ps, gated 304.9 ps.
   Register means at SS: ungated 274.2 ps, gated 304.9 ps.
   Register means at SS: ungated 291.5 ps, gated 304.9 ps.
   Register means at SS: ungated 308.7 ps, gated 304.9 ps.

Repair
------

================================ ============ ============
figure                           before       after
================================ ============ ============
slew misses                      5            0 (4 buffers)
setup WNS at SS                  -73.3 ps     -10.7 ps
setup endpoints                  689          7
hold WNS at FF                   -29.1 ps     +10.0 ps
hold buffers                                  2,347
cell area                                     +1.6%
instances new, resized or moved               2,481
nets whose wires were removed                 2,455
================================ ============ ============

The setup figure before repair is the extracted -36.2 ps of the routed lane
plus the loss on paths from the ungated registers, which now launch 88 ps
later. The 7 endpoints left are ``scan_out[4]`` and its neighbours
(-10.7 ps). Hold buffers went mostly to the staging memories' write data
(``u_staging/u_stage_mem0.u_mem/wd_in``), which the later ungated
registers now reach too early.

Detailed route
--------------

``global_route -end_incremental`` printed nothing after the wires of the
2,455 nets were removed, and the detailed router then worked through the
whole lane again rather than the removed nets::

   Completing 20% with 0 violations.
   Completing 30% with 818307 violations.
   Completing 50% with 818307 violations.

Its first pass ran at about 5 minutes for each tenth of the lane, slower
than the full route of ``lane_route_b``, and was stopped after 30 minutes.
Our first reading was that the incremental global route, opened in a
session that had never routed globally, had no routing state to update, so
the removed nets were left without guides of their own.

A probe on the same routed lane made a global route of the whole lane in
the session (30 rounds at the lane's adjustments), then the incremental
round with the wires of 20 nets removed and no cell changed. Its detailed
router stood at 8 markers at 30% of its first pass, about 1.3 minutes for
each tenth. The stage was given that global route before its incremental
round (``a86e737``) and run again, with the same repairs as before, and its
detailed route stood again at exactly 818,307 markers at 30% of the first
pass (23 GB), so it was stopped. The missing global-route state is not the
whole cause. The markers that the router printed were on M2 around the new nets (for
example ``net7504``, 39 markers) and staging cells next to them. Two more probes narrowed it down:

============================================== ==================
probe, first pass of the detailed route        markers at 30%
============================================== ==================
20 nets' wires removed, nothing else           8
clock delay buffers alone, extraction first    1,016,617
clock delay buffers alone, no extraction       11
============================================== ==================

With the extractor run in the same session, even the clock delay buffers
alone (8 instances, one net's wires removed) gave over a million markers.
Without it they routed as cleanly as the probe. The extractor rewrites the
routed wires in memory, so the detailed router no longer reads them as
they were. The routed parasitics now come from a session of their own
(``flow/lib/route_extract.tcl``, which writes ``5_2_route.spef``), and
the repair stage only reads that file.

The clock balance also belongs earlier. Done in the clock stage, the
ungated registers would share the gated clusters' arrival before placement
repair, without the 2,347 late hold buffers. ``runs/merge_place_d.rst``
shows the tree builder doing that when the gate copies and the registers
are one tree.

The third run of the stage (``a3b24a5``), with the parasitics from that
file, made the same repairs (the same six delay buffers, 2,481 instances,
2,455 nets), and its detailed route stood at 7,852 markers at 30% and 40% of
its first pass, against 818,307 before, and at 20,884 at 90%, close to the
25,865 of the whole lane's first pass in ``lane_route_b``. It was still in
its first pass when the session ended, so whether it converges, and how much
of the lane it routes again, is not known.

The final stage starts from the detailed route again, so the lane's GDS,
views and sign-off remain those of ``lane_route_b``. Not run: fill,
extraction, GDS and sign-off of the repaired database.

Fourth run
----------

The fourth run (``3091ec4``) also split the clock leaves whose registers
saw more than 70 ps at SS on the extracted wires, with a copy of their
driver. Its log, before the detailed route::

   worst slack at start              -36.2 ps setup, -0.2 ps hold
   register means at SS              ungated 221.1 to 308.7 ps, gated 304.9 ps
   clock leaves split at 70 ps       3
   repair_design                     5 slew violations, 4 buffers
   setup repair                      708 endpoints, -73.3 to -10.657 ps (scan_out[4])
   hold repair                       45 endpoints, 46 buffers, to +10.19 ps
   instances new, resized or moved   191
   nets routed again                 317

The detailed route stood at 1,599 markers at 30% of its first pass and at
5,106 after it (28 minutes, 21.2 GB), against 25,865 after the first pass of
the whole lane, and at 4,138 at 30% of the second pass when the machine was
shut down. The database was lost with the machine, so the stage was not
finished. The clock balance and the leaf splits were then moved into the
clock stage (``runs/lane_route_c.rst``).
