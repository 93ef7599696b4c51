Merge partition at the turns of released and new reads
======================================================

The merge partition was built from synthesis at b385408 (``new_turn_q`` in
``merge_arb``, ``runs/merge_rtl_h.rst``) with the flow of
``merge_route_i``::

  make THREADS=8 ROUTE_THREADS=12 route-agu_merge

The global route stage ran twice. The first run used the stage as it was
and its detailed route was stopped after a few minutes. The second ran from
the tree's database with ``route_fresh`` (3c04617), and its detailed route
is running.

=========================== ========= ========= ========= ========= ======= =======
stage                       WNS ps    TNS ns    hold ps   cells     util.   time
=========================== ========= ========= ========= ========= ======= =======
1_synth                                                   57,777            151 s
2_floorplan                                               60,976    28.15%  104 s
3_place                     -95.4     -2.330    -2.0      67,254    30.88%  586 s
4_cts                       -98.7     -8.305    0.0       78,283    34.67%  916 s
5_1 incremental, first      -117.8    -6.887    -4.0      82,582    35.87%
5_1 incremental, saved      -345.4    -24.006   -0.2      83,011    36.07%  4,106 s
5_1 fresh, first            -113.0    -8.129    -26.1     82,582    35.87%
5_1 fresh, saved            -175.7    -15.440   -46.6     85,179    36.54%  6,649 s
=========================== ========= ========= ========= ========= ======= =======

Synthesis gave 12,817 flops against 12,806 at 0a36953: the turn bit of
each port and its logic. The placement differs from ``merge_route_i``
(-71.6 ps), and its worst paths are again the drain levels
(``u_pending/candidate_group[0]`` into ``pred_valid_q``, -95.4 ps). After
the tree, the lane 0 link's valid input into the clock gates of its input
register leads (-98.7 ps), as in ``merge_route_i``.

Global route, incremental
-------------------------

The stage repairs on the first global route, legalises, routes the moved
and new cells' nets incrementally, repairs once more on that route
(``route_final_repair``), legalises and routes incrementally again. The
first incremental route read -117.8 ps. After the last one the stage read
-345.4 ps::

  19   68.6   15.3   30.9 1018.3 v u_arb2/wire10563/Y (BUFx16f_ASAP7_75t_SL)
   6   21.3   60.7  351.2 1369.5 v u_arb2/load_slew10562/Y (BUFx16f_ASAP7_75t_SL)

``wire10563`` is a repeater of the last repair on the slot grant's fan-out
into port 2's arbitration register. Its 19 loads lie within 88 x 19 um, and
its wire took 351 ps. The second start of ``merge_route_i`` had the same
kind of net in ``u_arb3`` (74.2 fF, 389.8 ps after the detailed route), so
this is the cause of its -277.5 ps and of the non-repeating figures there:
the incremental route gives new nets whatever the routed ones leave in the
crowded arbiters, and which nets get the poor route changes from one build
to the next.

A whole new global route of the saved database (pin access and
``global_route``, four threads, about 20 minutes) read -104.8 ps, TNS
-5.089 ns, with that net at its usual delay. A second run of the same
script gave the same figures.

Global route, fresh
-------------------

With ``route_fresh`` set, the stage routes the whole strip afresh before the
last repair and again after its legalisation. The stage read -113.0 ps
after the first fresh route, -88.1 ps after the repair on incremental
estimates, and -175.7 ps (TNS -15.440 ns, hold -46.6 ps) on the second fresh
route. The worst path is again the slot grant into ``u_in/req_ready[3]``,
now through ``u_arb2/_3784_`` (OA21x2), which drives 11 loads and 40.9 fF
at 180 ps of slew: the repair buffered that net for its incremental route,
and the new route made it longer. A trial of the same sequence on the
incremental stage's database read -119.1 ps and hold -73.8 ps at its end.
So a fresh route after a repair takes back part of the repair, but no net
is left with a detour of hundreds of picoseconds, and the guides that the
detailed route follows are those of a negotiated route. The routed repair
(``make route-eco-agu_merge``) repairs setup and hold on the extraction of
the detailed route.

Detailed route
--------------

The detailed route on the fresh route's guides (12 threads) converged more
slowly than that of ``merge_route_i``'s second start on its incremental
guides, and was stopped after pass 12, because the remaining passes would
not have ended within the session:

====== ============== ============== ============
pass   markers        markers        elapsed
       (this run)     (merge_route_i) (this run)
====== ============== ============== ============
0      61,736         60,424         28 min
3      7,250          6,040          11 min
5      3,703          1,689          5 min
9      2,066          364            9 min
10     1,577          260            14 min
12     1,033          126            14 min
====== ============== ============== ============

Its peak was 36.7 GB. The later passes ran beside the lane's ECO sign-off
and the CI suite, at about two threads' worth of CPU each, against three to
four minutes a pass in ``merge_route_i``. Whether the fresh guides or the
denser database (85,179 cells against 84,565) slow it was not found out.

Open
----

* The detailed route again, alone, from the saved global route (about four
  hours at this rate), then the routed repair, supply marker repair, timing
  repair, final stage, views and sign-off.
* The stage's repairs still run on incremental estimates. A repair that
  sees the fresh route of its own changes would need another route after
  each repair.
