Merge partition at b385408, built again
=======================================

The build folder of ``merge_route_j`` was lost with its machine, so the
merge partition was built again from synthesis at 2b491d4 (RTL of b385408)
with the flow of ``merge_route_j``::

  make THREADS=8 ROUTE_THREADS=12 views-agu_merge

The lane's build (``lane_route_j``) and the top's placement and preview
(``top_route_z``) ran beside it at the lowest scheduling priority.

=========================== ========= ========= ========= ========= ======= =======
stage                       WNS ps    TNS ns    hold ps   cells     util.   time
=========================== ========= ========= ========= ========= ======= =======
1_synth                                                   57,777            323 s
2_floorplan                                               60,976    28.15%  252 s
3_place                     -95.4     -2.330    -2.0      67,254    30.88%  1,150 s
4_cts                       -98.7     -8.305    0.0       78,283    34.67%  1,870 s
5_1 fresh, first            -113.0    -8.129    -26.1     82,582    35.87%
5_1 fresh, saved            -289.1    -52.194   -120.6    85,182    36.54%  13,243 s
=========================== ========= ========= ========= ========= ======= =======

(The cell counts from 5_1 on include the three macros, which
``merge_route_j`` left out of its 85,179.)

Synthesis, placement, the tree, the first global route (six minutes, no
overflow, 44.07% of the resources in use, M4 53.80%) and the repair on it
gave the figures of ``merge_route_j``: the repair read -88.1 ps on its own
estimate, as there. The stage's last step, the fresh route after the last
legalisation, did not: it read -289.1 ps (TNS -52.194 ns) and hold -120.6
ps, where ``merge_route_j`` read -175.7 ps and -46.6 ps. The worst path is
the one of ``merge_route_j``, a read slot's port (``u_check/slot_port[23]``)
through the slot grant of ``u_arb2`` into ``u_in/req_ready[3]``::

  11   41.7  185.4   50.3  844.7 v u_arb2/_3784_/Y (OA21x2_ASAP7_75t_SL)
   2    4.6   46.5  258.4 1103.1 v _263_/Y (OR4x2_ASAP7_75t_SL)

The OA21 drives 11 loads through 41.7 fF with a slew of 185 ps, and the
258.4 ps to ``_263_`` is mostly the wire of that net. The launching
register's leaf (``clkbuf_leaf_25_clk_root``) adds 105.9 ps. Next come the
lane 0 link's valid input into the pending pipeline (-199.0 ps) and the
drain levels (``blockers_q`` into ``level_pick_q``, -174.3 ps).

Nothing in the inputs differs from ``merge_route_j``: the RTL, the flow's
files for this stage and the thread counts are the same, and every figure
up to the repair's last estimate repeats. The stage ran beside the lane's
detailed route and the top's tree and global route, as the non-repeating
start of ``merge_route_i`` ran beside other jobs, and it took 13,243 s
against 6,649 s. Whether the global router's result depends on the load of
the machine at a fixed thread count was not found out.

Detailed route
--------------

Two changes went into the flow before the detailed route started:

* The partition's detailed route stops after pass 14
  (``flow/agu_merge/detail_route.tcl``, read by ``flow/lib/detail_route.tcl``).
  In ``merge_route_j`` the passes after pass 9 took 9 to 14 minutes each
  for about 1,000 to 2,000 markers, and the routed repair already takes up
  every net that a marker names and routes it again beside its own nets.
* The routed repair gives the nets that it takes up guides from a whole new
  global route of the strip (``route_eco_fresh``, set in
  ``flow/agu_merge/route_eco.tcl``), instead of an incremental round on a
  global route made in its own session. In the trial on
  ``merge_route_h``'s route the incremental round took about 1 h 45 min on
  5,163 nets and gave up the clock roots' wide rule (GRT-0273), while the
  stage's whole route, pin access included, takes about 17 minutes here.
  The lane and the top keep the incremental round.

The detailed route started with 12 threads from ``5_1_route_global.odb``
of the table, beside the CI suite and, for its first minutes, the top's
trial (``top_route_z``). Markers at the end of each pass, against the
routes of ``merge_route_i`` (second start, incremental guides) and
``merge_route_j`` (fresh guides):

====== ============== ============== ============== ============
pass   this run       merge_route_i  merge_route_j  elapsed
                                                    (this run)
====== ============== ============== ============== ============
0      60,891         60,424         61,736         43 min 51 s
1      25,026         24,010                        50 min 8 s
====== ============== ============== ============== ============

Its memory reached 35.8 GB in pass 1. The first two passes match
``merge_route_i``'s within 4%, so these fresh guides, whatever their
timing, do not start the route worse than the incremental ones did. The
passes took longer than there because the CI suite ran beside them. Pass
2 stood at 24,805 markers 40% through, 15 minutes in, when the route was
stopped: its twelve remaining passes could not end before the session's
end, and no database would have been written. The machine went to the
lane's detailed route instead (``lane_route_j``).

One suspected cause of the non-repeating fresh route was checked and ruled
out: a second and a third global route in one session, with pin access
again before the third, see the same resources and give the same usage as
the first (the lane's global route database, 2,155,664 resources and
880,914 used, 40.87%, three times; script outside the flow).

Open
----

* The detailed route again from ``5_1_route_global.odb``, alone (about two
  and a half hours at 12 threads by ``merge_route_i``), then the routed
  repair with its first fresh global route, the supply marker and timing
  repairs, the final stage, views and sign-off.
* Why the last fresh route of the global route stage reads -175.7 ps in
  one build and -289.1 ps in another of the same inputs.
