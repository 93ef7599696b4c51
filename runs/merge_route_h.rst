Merge partition at the repaired RTL
===================================

The merge partition was built from synthesis at 109c4e7 (the drain choice
of ``merge_rtl_f``) with the flow of ``merge_route_f``::

  make THREADS=8 ROUTE_THREADS=8 route-global-agu_merge
  make THREADS=8 ROUTE_THREADS=12 route-agu_merge

Placement repeats the figures of ``merge_rtl_f`` (-34.8 ps, TNS -0.422
ns), which was placed at 2 threads in a build folder of its own.

=================== ========= ========= ========= ========= ======= =======
stage               WNS ps    TNS ns    hold ps   cells     util.   time
=================== ========= ========= ========= ========= ======= =======
2_floorplan                                       58,615    27.38%  233 s
3_place             -34.8     -0.422    -6.7      65,408    30.42%  990 s
4_cts               -88.9     -3.300    0.0       79,527    34.92%  1,520 s
5_1_route_global    -88.4     -1.476    -9.6      83,815    36.21%  5,343 s
=================== ========= ========= ========= ========= ======= =======

The clock stage delayed the ungated subtree by seven buffers, from 271.2 to
376.7 ps against 378.2 ps for the gated mean on estimated wires. On the
lane the same balance read 38 ps late on the routed wires
(``runs/lane_route_i.rst``), so the figures after the tree are estimates
until the timing repair on the routed wires has run here.

The global route left no overflow (M2 53.8%, M3 44.3%, M6 43.2%). Its hold
repair found 2,114 endpoints at -42.9 ps and inserted 3,032 buffers; its
setup repair took the stage from -185.0 ps (TNS -10.704 ns) after
legalization to -88.4 ps (TNS -1.476 ns) on 103 endpoints or fewer. The
worst path is the last register of scan chain 7, ``u_in/data_q[1972]``,
into ``scan_out[7]`` at its 715 ps output budget: its clock arrives 37.5
ps after the capture reference through a split leaf, and two rebuffers and
the port buffer take 178 ps of wire to the pin. Next come
``u_in/check_addr[87]`` into ``u_check/fresh_waiting`` (-50.2 ps) and
``u_check/apply_target[18]`` into ``u_pending/free_entry_q`` (-47.4 ps).

The detailed route was started on this global route although setup is not
met. Another pass through the tree and global route takes about two hours
and the detailed route about four, and on the lane most misses of the
global route's estimate were taken out by the timing repair on the routed
wires.

Detailed route
--------------

``make THREADS=8 ROUTE_THREADS=12 route-agu_merge`` started at 06:06
beside the lane's sign-off and CI, at about 36 GB. It took 17,665 s (15,240
s for ``merge_route_e`` at 8 threads), and its markers after each of its 20
passes were::

  62413 26749 27283 7562 4360 3059 2091 1716 1311 1148 736 419 294 250 191
  139 125 125 77 42

It ends with 42 markers and no antenna violation. The first three passes
took 40 to 48 minutes each and the last ten 7 to 15 minutes. No final
stage has run on this route, and the routed repair only as the trial
below.

Open
----

* The 42 markers of the detailed route, the merge partition's timing
  repair on the routed wires (which must also take up the marked nets when
  it starts from ``5_2_route``), final stage, views and sign-off.
* The scan chain 7 output path and the check's address fan-out into
  ``fresh_waiting``.

Trial of the routed repair
--------------------------

The routed repair had never run on the merge partition, so it was tried on
this detailed route while the partition was laid out again at 0a36953,
to time it. It ran ``flow/lib/route_extract.tcl`` and then
``flow/lib/route_eco.tcl`` at 6 threads in a copy of this build folder,
outside make, with ``eco_route_end_iter`` 20 from a level file that was not
kept.

* Extraction took about 5 minutes.
* The repair read -118.5 ps on the extracted wires (469 endpoints), inserted
  372 hold buffers, resized 641 cells, and changed 2,656 instances in all.
  With the 37 nets that carried the route's 42 markers, 5,163 nets were
  taken up, about 27 minutes into the stage.
* The incremental global route of those nets took about 1 h 45 min. It
  dropped the non-default rule of the two clock root nets to reduce
  congestion (GRT-0273).
* The detailed route's first pass was 20% through after 20 minutes, at 29
  GB. It was stopped there, because the partition's new global route ran
  beside it and the machine's memory was nearly used.

So the routed repair on this partition costs at least two hours before its
route passes, which the next layout's plan must allow for. The clock roots
losing their rule needs a look before that stage runs for sign-off.
