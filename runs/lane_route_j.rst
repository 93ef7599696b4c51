Lane: third build from synthesis, stopped in its detailed route
===============================================================

The build folder was lost with its machine again, so the lane's signed-off
database of ``lane_route_i`` (rebuild) and its layout ECO
(``eco_layout_b``) no longer exist. The lane was built again from synthesis
at 2b491d4, beside the merge partition's build (``merge_route_k``) and at
the lowest scheduling priority::

  nice -n 19 make THREADS=4 ROUTE_THREADS=8 views-agu_lane

================== ========= ========= ========= ========= ======= =======
stage              WNS ps    TNS ns    hold ps   cells     util.   time
================== ========= ========= ========= ========= ======= =======
1_synth                                          48,628            163 s
2_floorplan                                      50,672    47.95%  118 s
3_place            0.0       0.000     -10.4     50,558    48.34%  787 s
4_cts              -48.0     -0.937    0.0       56,564    52.70%  514 s
5_1_route_global   0.0       0.000     0.0       57,503    53.18%  1,393 s
================== ========= ========= ========= ========= ======= =======

(The 3_place time is global placement, design repair and detailed
placement together.) These are the figures of ``lane_route_h`` and of the
rebuild in ``lane_route_i``.

The detailed route (8 threads) did not repeat that rebuild's: it read
29,474 markers after pass 0, against 29,442 there, and then 6,852 and 6,390
after passes 1 and 2 (about 25 to 30 minutes a pass beside the merge
partition's global route). Its memory reached 20.5 GB. It was stopped in
pass 3, because the merge partition's detailed route, about 37 GB on its
own, was about to start on the same 47 GB machine, and the merge partition
comes first (the top is laid out on its final views). The lane's stages
from the detailed route on were not run in this build.

What this leaves
----------------

* The lane's sign-off (``SIGNOFF PASS agu_lane-base``, ``lane_route_i``)
  and its layout ECO's (``eco_layout_b``) stand in ``runs/signoff.csv``, but
  their databases are lost. The two rebuilds so far differ from each other
  from the detailed route on, so the next build of the lane is a new
  layout: its routed repairs, views and sign-off must run again before the
  top reads its views.
* The detailed route was started again from this build's
  ``5_1_route_global.odb`` (``make THREADS=4 ROUTE_THREADS=8
  route-agu_lane``) once the merge partition's route had been stopped
  (``merge_route_k``), about an hour before the session's end. It read
  29,474 markers after pass 0 again, so on one machine the route repeats,
  and it stood 70% through pass 1 (17,589 markers) 20 minutes before the
  session's end, which stops it before it writes a database.
