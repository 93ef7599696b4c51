Top placement at the repaired RTL, west-end probe
==================================================

The top was synthesized and placed (``make TOP_THREADS=4 top-place``) at
the RTL of the crossing repair (d32c639, with the lane and merge repairs),
on abstracts of this session's placed partitions (``make abstracts``: the
lane of ``lane_route_h`` and the merge partition placed at the repaired
merge RTL of d961ddb, before the full-buffer drain repair). The floorplan
is that of ``top_route_l``.

================ ========= ========= ========= ========= =======
stage            WNS ps    TNS ns    hold ps   cells     util.
================ ========= ========= ========= ========= =======
3_place          -46.6     -0.052    0.0       33,042    15.72%
================ ========= ========= ========= ========= =======

The worst path is ``u_xbar/lane[1].request[2]`` into the output
``sp1_rsp_ready`` (491.6 ps against 445.0 ps), with ideal clocks. The
placed ``top_route_l`` read -10.7 ps with 31,900 cells.

West-end probe
--------------

The five-round probe of ``top_route_j`` (``flow/agu_top/review_route.tcl``
with ``REVIEW=dr2 ADJUSTMENT=0.10 ROUTE_ITERATIONS=5`` on ``3_place.odb``,
2 threads) leaves 5,894 overflow (M4 3,219, M6 2,352, M2 323)::

  area        markers   overflow layers
  band_west       288        450 - 288
  band              0          0
  lanes           348        351 - 348
  strip           105        128 - 105

against 6,431 with 71 west-end tiles in ``top_route_l`` and 4,442 with
none in trial c of ``top_route_j``. The congested bins form a column at
x = 63 to 72 um, from y = 50 to 160 um, on the seam between the queue
fence (x = 38.65 to 63.07 um) and the west fence (63.07 to 96.12 um).

``make crossings LEVEL=agu_top DB=build/agu_top/3_place.odb`` finds the
busiest vertical line at x = 70 um, with 1,999 nets against 2,900
horizontal tracks (M2 1,158, M4 1,069, M6 673). Of these, 941 come from
``u_ahb``, whose staging words and their per-word lane selects stand in
the west fence and feed the crossing's command word in the queue fence,
531 from ``u_xbar/lane_data`` on their way to lane 0's return pins and
204 from lane 0's own pins. The slave's staging logic and the crossing
thus share one 33 um column with lane 0's return data, and this
placement leaves them less room than trial c did. The west fence needs
more width, or the staging mux nearer the queue fence, before the next
top run; that was not tried here.

Open
----

* The west end's floorplan, judged again by this probe.
* The top's clock stage and routing wait for the partitions' final views
  at the repaired RTL.
