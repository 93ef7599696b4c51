Top west end: the crossing below the slave
==========================================

In ``top_route_m`` the five-round probe left 288 congested tiles in a
column at x = 63 to 72 um, on the seam between the queue fence (``u_descq``
and ``u_cdc``) and the slave's fence (``u_ahb`` and ``u_reset``). Of the
1,999 nets across x = 70 um, 941 came from ``u_ahb``: its 896 staging
flops and their per-word lane selects feed the crossing's command word
(``u_cdc/cmd_data``) in the queue fence, and they shared the seam with the
512 return wires of lane 0, whose ``rsp_data`` pins lie at x = 11 to 71 um
while its return fence starts at the slave's east edge. The return wires
have to cross the west end in any floorplan, so we moved the slave's wires
instead. Both fences were lightly filled (36% and 42% in trial a), so
the change was made in their shapes and not in the die.

Each trial ran ``make TOP_THREADS=2 top-place`` on the placed lane and merge
partitions of the main build, then the probe of ``top_route_j``
(``flow/agu_top/review_route.tcl`` with ``REVIEW=dr2 ADJUSTMENT=0.10
ROUTE_ITERATIONS=5`` on ``3_place.odb``, 2 threads) and ``make crossings
LEVEL=agu_top DB=build/agu_top/3_place.odb``.

Trial a: a channel at the seam
------------------------------

The slave's fence was moved 8.64 um east (``WEST_GAP=8.64
WEST_WIDTH=103.68``, 71.71 to 104.76 um), which left an unfenced channel
between the two fences for the wires that cross there. The channel stayed
empty of cells, and the congestion moved with the slave's west edge. The
busiest line is now x = 75 um, inside the slave, with 1,985 nets, 975 of
them from ``u_ahb``::

  area        markers   overflow layers
  band_west       187        278 - 187
  band              4          5 - 4
  lanes           215        216 - 215
  strip            52         57 - 52

The column of tiles stands at x = 70 to 80 um, and the total overflow rose
to 7,104. The seam is wherever the slave meets the crossing, so the channel
only moves it.

Trial b: the crossing in a strip below the slave
------------------------------------------------

``u_cdc`` got a fence of its own, 12.96 um high along the south edge of
the slave's fence (57.89 to 96.12 um, 81.00 to 93.96 um), and the slave's
fence took the rest of that width above it. The queue fence, with only
``u_descq`` left in it, was narrowed from 24.4 to 19.0 um
(``QUEUE_WIDTH=19.008``), so the slave and the crossing are 38.2 um wide
and the west end still ends at 96.12 um. The placed fences are 25%
(queue), 37% (crossing) and 48% (slave) full.

The staging words now reach the crossing to the south, and only the
command word and the queue's own wires run west into the queue fence.
``u_ahb`` has 456 nets across x = 70 um, and the probe finds no congested
tile in the band::

  area        markers   overflow layers
  band_west         0          0
  band              0          0
  lanes           207        207 - 207
  strip             0          0

The busiest line of the top moved to x = 205 um, over lane 1 (1,863 nets,
486 of them from lane 1's pins). Trial b is now the default
(``flow/agu_top/floorplan.tcl``, ``crossing_height`` and ``queue_width`` in
``flow/agu_top/setup.tcl``).

Results
-------

============================= ========== ========== ==========
                              m (before) a          b (after)
============================= ========== ========== ==========
overflow after five rounds    5,894      7,104      5,491
M4 / M6 / M2                  3,219 /    3,986 /    3,370 /
                              2,352 /    2,854 /    1,914 /
                              323        262        207
west-end tiles                288        187        0
all tiles                     741        458        207
nets across x = 60 um         n/a        1,527      1,613
nets across x = 65 um         n/a        1,269      1,760
nets across x = 70 um         1,999      1,346      1,607
nets across x = 75 um         n/a        1,985      1,416
``u_ahb`` nets across x = 70  941        320        456
placed WNS ps                 -46.6      -15.1      -4.1
placed TNS ns                 -0.052     -0.033     -0.011
cells                         33,042     32,098     32,582
utilization                   15.72%     14.86%     15.43%
============================= ========== ========== ==========

The worst placed path of trial b is ``u_xbar/lane[0].request[2]`` into lane
0's return register ``u_xbar/lane_data[395]`` (-4.1 ps).

Not run or open
---------------

* Run m was placed at 4 threads in another build folder, and its figures at
  x = 60, 65 and 75 um were not recorded. The lane and merge placements
  were those of the main build, and the merge partition was placed again
  between trials a and b, so trial b's merge abstract is not trial a's. The
  probe has moved by 2,000 on one floorplan before (``top_route_j`` trial
  c against ``top_route_l``), so a change in total overflow of 400 does not
  tell the floorplans apart. The west-end tiles do.
* The 207 remaining tiles lie in one row over lane 1 (x = 120 to 260 um)
  at y = 260 to 280 um in trial b and at y = 160 to 180 um in trial a.
  Their cause was not looked into.
* No clock tree, full global route or detailed route was run on trial b.
  The crossing's paths are timed as qualified crossings with ideal clocks.
* A third trial was not run.
