Lane route with the response pins spread
========================================

``lane_route_e`` stopped its detailed route after pass 10 with 676 markers,
all in x = 30.2 to 42.6 um, y = 1.7 to 9.2 um at the south edge, where the
512 ``rsp_data`` pins stood in 25 um. ``flow/lib/pins.tcl``
(``spread_bus_pins``) now spreads them over x = 4.0 to 64.0 um on M3 and M5,
set in ``flow/agu_lane/setup.tcl``. This run rebuilt the lane from
synthesis on a new machine, at commit 5a2c71a, with ``make route-agu_lane
THREADS=4 ROUTE_THREADS=8``. The detailed route converged: 10 markers after
pass 20, against 676 after pass 10 in ``lane_route_e``. The stage ended
after pass 20 (7,005 s) and wrote ``5_2_route.odb``. It left 10 markers and
no antenna violation. The routed ECO, final, views and signoff stages did
not run in this session, so this record has no final or signoff figure.

Stage figures
-------------

These come from the run's ``*.summary`` files and ``runtimes.txt``.

=================== ========= ========= ========= ========= ======= =======
stage               WNS ps    TNS ns    hold ps   cells     util.   time
=================== ========= ========= ========= ========= ======= =======
3_place             0.0       0.000     -9.1      51,033    49.02%  740 s
4_cts               -65.7     -2.328    0.0       57,803    53.74%  446 s
5_1_route_global    -5.4      -0.009    0.0       59,554    54.63%  1,471 s
=================== ========= ========= ========= ========= ======= =======

The 3_place time adds up global placement (509 s), design repair (81 s)
and detail placement (72 s). Global route leaves no overflow. The lane
repeats the placement, clock and global-route figures that the previous
session read for this RTL and pin plan, which shows that the flow repeats
at pinned threads on a new machine.

Detailed route
--------------

``detail_route.log``, markers after each pass (``DRT-0199``):

::

  29473 7193 6257 898 324 270 266 243 186 186 186 53 47 47 28 28 11 11 11 10 10

For ``lane_route_e``, same RTL, pins packed: 23165 7592 6925 1633 1110 ...
676 after pass 10. Pass 20 ended after 1 h 50 min elapsed (10 h 43 min CPU)
at 17.8 GB, with a peak of 21.2 GB.

The 10 markers in ``5_2_route_drc.rpt``: 8 M3 metal-spacing faults between
signal nets and the VDD or VSS stripes at x = 93.2 to 109.6 um, y = 146.4
to 148.8 um (north edge), and 2 M2 shorts between signal nets at
(90.9, 148.0) and (93.3, 146.9) um. None of them is at the south edge.
``5_2_antennas.rpt``: 0 net and 0 pin violations.

Open
----

- The 10 markers are left for the routed ECO stage's incremental route.
  The routed ECO (``make views-agu_lane
  THREADS=4 ROUTE_THREADS=8``), scan shift, utilization and ``signoff run
  signoff/agu_lane.toml`` on this RTL have not run. The ``agu_lane:*``
  pending rows still hold ``lane_route_d``'s figures, taken on the RTL from
  before the staging swap.

Rebuild on another machine
--------------------------

The lane was built again from synthesis at b6f2c51 on another machine with
the same command. Every summary up to the global route repeats the table
above exactly (3_place 0.0 ps and 49.02%, 4_cts -65.7 ps, 5_1 -5.4 ps and
54.63%). The detailed route at 8 threads did not repeat pass by pass::

  28477 7421 6201 947 473 445 374 322 280 142 45 30 8 7 7 7 3 3 3 3 3

It ended after pass 20 in 6,199 s with 3 markers, in the same place as
before: two M3 shorts of VDD to ``net12306`` and ``net14589`` at x = 93.3 um,
y = 146.6 and 147.1 um, and one M3 spacing fault.

The routed ECO (``make views-agu_lane THREADS=4 ROUTE_THREADS=8``) repaired
setup and hold, took up 1,567 nets and then stopped 30% into its detailed
route's first pass::

  [ERROR DRT-1231] Pin u_staging/buffer_high\[475\]$_DFF_P_/SE does not have access point

``flow/lib/route_eco.tcl`` now takes up the wire of such a pin's net
(``net9333``) and routes again, at most three times. In the run that tried
it, the second route started from 31,376 markers after its first pass,
close to a whole route of the lane, since the stopped pass had left its
work undone. It did not converge in its 20 passes::

  31376 9317 8508 2930 2625 2598 2592 2537 2536 2525 2470 2406 2389 2372 2328 2320 2319 2323 2319 2319 2319

The 2,319 markers lie mostly at x = 40 to 60 um, y = 0 to 100 um among the
staging cells: 535 M3 and 286 M2 shorts and 846 end-of-line keep-out faults
on M2 to M4. Before its route the repair had read, as in the first try::

  Register means at SS: ungated 316.3 ps, gated 313.1 ps.
  Round 0: 7 clock gates delayed (gate_skew_eco).
  [INFO RSZ-0032] Inserted 56 hold buffers.
  1019 instances new, resized or moved.
  1567 nets routed again.

The final stage and the views were built from that database (6_final:
-33.7 ps setup at SS, -3.7 ps hold, TNS -0.214 ns). With that many shorts
they are no hand-off views. They serve only as the lane's timing model
for an estimate of the top's clock tree, kept outside the build folder.

The retry in the same session was then taken out again. In its place,
``flow/agu_lane/route_eco.tcl`` names ``net9333`` in ``eco_extra_nets``,
and the repair takes its wire up with the others before its one detailed
route, as a pin left without access beside changed cells calls for. With it
(``make route-eco-agu_lane THREADS=4 ROUTE_THREADS=8``, 3,592 s) the repair
read as before and took up 1,568 nets, and the route passed the point of
the earlier stop without DRT-1231::

  7337 1041 622 63 13 9 9 3 3 3 3 3 3 3 3 3 3 3

It ended with the same 3 markers that the detailed route had left, two M3
shorts of VDD at x = 93.3 um, y = 146.6 and 147.1 um, and one M3 spacing
fault beside them, which the ECO's route does not clear.

Final stage, views and sign-off
-------------------------------

``make views-agu_lane THREADS=4 ROUTE_THREADS=8`` then built the final
stage from that database at 90d5ab3 (365 s: fill, extraction, GDS), the
LEF, the SDC and the SS, TT and FF models, each corner in a session of its
own. ``make scan-shift LEVEL=agu_lane`` shifted all eight chains (8,874
flops, PASS) and ``make utilization LEVEL=agu_lane`` gave FAIL at 54.69%
(8,016.4 um2 over 14,657.2 um2). ``signoff run signoff/agu_lane.toml -j 4
--record`` took 3,664 s::

  SIGNOFF FAIL agu_lane-base (not signed off): 22 passed; failed: ir, clocks;
  open: routing, lvs, slack, electrical

================================  ===============  ====================
figure                            lane_route_d     lane_route_f
================================  ===============  ====================
setup at SS (endpoints)           -101.9 ps (557)  -23.4 ps (27)
setup at TT                       -22.3 ps         +39.8 ps
hold at FF (endpoints)            -17.8 ps (149)   -13.7 ps (35)
port registers from the mean, SS  56.9 ps          38.6 ps (limit 47.15)
slew misses at SS / FF            26 / 28          30 / 32
routing markers                   6                3
IR drop VDD / VSS                 pass             0.41% / 2.47%
================================  ===============  ====================

The staging swap took ``rsp_slot[0]`` off the worst paths, and setup now
misses at clock-gate copies behind slew buffers (worst
``u_coalesce/alloc_slot[1]`` into ``u_req/u_gate_skid.u_icg_clone56``, with
136 ps on ``load_slew9421``). Hold misses by 13.7 ps on 35 data inputs of
the staging memories (worst ``u_staging/buffer_high[796]`` into
``u_stage_mem1`` ``wd_in[28]``). The port registers now lie within the
window, so the ``agu_lane:clocks`` row was removed.

The IR check fails on VSS, 17.3 mV at ``u_staging/place8007`` (11.664,
15.12 um). The drop map shows one rail: the VSS rail at y = 15.12 um reads
17.3 mV from x = 1.1 to 15 um and falls to 1.7 mV at x = 40 um. That row
lies inside the 2.16 um halo below ``u_stage_mem0`` (y = 17.28 um), where
pdngen stops the core grid's M5 stripes (at y = 14.603 um), so the rail has
no via stack west of the stripe at x = 39.18 um. Rows in the halo still take
cells. The grid's macro halo must end at the macro, or the halo's rows must
stay empty; either needs a new floorplan of the lane.

The routing markers are the 3 from the detailed route, on M3 at x = 93.3
um, and LVS reads one short of VDD to ``net12306`` there.
``flow/lib/marker_eco.tcl`` (stage 5_4) routes such nets again around
obstructions over the supply pads and now stands between the routed repair
and the final stage. It was not run on this database, because its route
needs about 22 GB and the merge partition's detailed route held 33 GB of
the machine at the time. The final, the views and this sign-off come from
the routed repair's database.

Supply marker repair
--------------------

Once the merge partition's detailed route had freed the memory, the stage
ran on the routed repair's database (``make views-agu_lane THREADS=4
ROUTE_THREADS=8`` at 3f46121, which builds it ahead of the final stage).
It read the 3 markers, laid four M3 obstructions over the VDD pads at x =
93.267 to 93.483 um (y = 146.58 to 146.64 and 147.12 to 147.18 um), took
up ``net12306`` and ``net14589`` and routed again. Its markers after each
pass, with the machine shared by the merge partition's sign-off and a CI
run (4,220 s)::

    45 44 41 33 33 25 24 24 9 9 9 5 5 5 5 2 2 2 2 2

The route's whole-die passes first disturbed the neighbours: after pass 10
two nets stood too close to the VSS pads of the next stack (``net974`` and
``net978`` at x = 93.2 um), and the rest were spacing faults to the
obstructions themselves. The two left at the end are ``net12306`` 9 nm
from an obstruction's west edge, which lies 60 nm west of the VDD pad, so
they go with the obstructions.

The final stage then started from this database (6_final: -24.1 ps setup
at SS, -13.7 ps hold), the views were built again, and ``signoff run
signoff/agu_lane.toml -j 5 --record`` took 2,614 s::

  SIGNOFF FAIL agu_lane-base (not signed off): 23 passed; failed: routing,
  lvs; open: ir, slack, electrical

Routing and LVS fail only because their pending rows had nothing left
under them, so both rows were removed: the routing check finds no marker
and LVS no short. Setup reads -24.1 ps at SS on the same 27 endpoints,
hold -13.7 ps at FF on 36, the slew misses and the VSS drop are those
above, and the port registers stay within the window.
