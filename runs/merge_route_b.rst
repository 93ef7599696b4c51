Merge strip at 78.84 um
=======================

The 58.32 um strip, whose global route did not converge, has too few
horizontal tracks for its east-west wiring. We raised the strip by 76 rows
to 78.84 um, about the most that the top's outline allows, and took it
through placement, the clock stage and the flow's global route (``make
place-agu_merge``, ``cts-agu_merge`` and ``route-global-agu_merge`` with
``THREADS=4``). The taller strip needed one change to global placement,
because the placer diverged on it. After the tree it reads -93.8 ps and
33.46%, a miss against 48%, and its global route had still not converged
after 32 rounds when we stopped it.

Demand against capacity
-----------------------

Nearly every net of the strip runs east and west, so the horizontal layers
(M2, M4 and M6) carry the load while M3 and M5 stay light. A net that spans
a vertical line needs at least one horizontal track there, so the nets
across the busiest line are a lower bound on the tracks that it needs. We
counted them with ``make crossings`` on the databases of ``merge_place_e``
and of ``merge_clock_c`` (58.32 um), and on those of this run. The tracks
are those of the flow's layer adjustments.

=========================================== =============== ===============
figure                                      58.32 um        78.84 um
=========================================== =============== ===============
horizontal tracks at a vertical line        3,164           4,319
nets across the busiest line, placed        2,512 (79%)     2,549 (59%)
mean across x = 115 to 340 um, placed       2,196 (69%)     2,086 (48%)
nets across the busiest line, after tree    2,806 (89%)     2,777 (64%)
mean across x = 115 to 340 um, after tree   2,425 (77%)     2,298 (53%)
=========================================== =============== ===============

The one-round route after the tree of ``merge_clock_c``
(``runs/merge_route_a.rst``) used 1,532,625 of 1,922,926 units of the
horizontal layers (79.7%) and 908,090 of 1,495,808 of the vertical ones
(60.7%). The routes of this project that converged stayed below about 60%
on every layer (the lane's, ``runs/lane_route_a.rst``), and 65% of the
horizontal resource would need 23% more tracks, a core at least 69 um
tall. No change of the clock stage alone closes that gap, because the tree
adds few nets across a line. Its hold buffers stand next to their registers,
and most of the growth after the tree comes from the port buffers that the
clock stage moves to their pins (below). So the strip must be taller.

Height
------

The top's die is 514.08 um wide and must stay within 1.8 to 2.2 width over
height, so it may be at most 285.6 um tall, 21.5 um more than the 264.06 um
of the 58.32 um strip. The strip takes 76 rows (20.52 um), which gives a die
of 78.84 um with a core of 76.68 um and 36.5% more horizontal tracks. The
top's floorplan reads the strip's height from its abstract, so the top
becomes 284.58 um tall (1.806 to 1). The memories keep their places on the
south edge, and the check fence, whose height follows the strip, now has
21 columns from x = 127.4 to 352.0 um (30 columns from 78.8 to 400.6 um
before).

Global placement on the taller strip
------------------------------------

The first placement on the new outline diverged::

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0101]    Iter: 724, overflow: 0.194, keep resizer changes at: 1, HPWL: 866001855
   [INFO GPL-0109] Timing-driven: repair_design, gcells created: 10050, deleted: 4845
   ...
         3300 |   0.9796 |  1.147582e+07 |   +0.11% |  1.90e+31 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

In every trial the wire length grew after the placer's second timing pass,
which keeps the buffers of a repair at 20% overflow. The cells outside the
fences then stood at about 0.44 overflow for thousands of iterations while
the penalty grew. A slower penalty (``-max_phi_coef 1.03``, as in the top)
and a placement without the routability passes both blew up the same way
after that pass, so we stopped them there. Keeping no buffers from either
pass converged, but design repair then had to add them all, and the
placement ended at -368.8 ps. The flow now runs the timing pass once, at
64% overflow (``place_timing_overflows`` in ``flow/agu_merge/setup.tcl``).

======================= ============================ =============================
trial                   change                       result
======================= ============================ =============================
``merge_place_f1``      none                         GPL-0305 after 3,360 iterations
``merge_place_f2``      ``-max_phi_coef 1.03``       stopped at iteration 2,190, HPWL 12.7 m
``merge_place_f3``      no routability passes        stopped at iteration 380, HPWL 4.2 m
``merge_place_f4``      no buffers kept              -831.7 ps after design repair, -368.8 ps placed
``merge_place_f``       one timing pass at 64%       -580.5 ps after design repair, -133.1 ps placed
======================= ============================ =============================

A converged placement has about 0.85 m of HPWL. The single timing pass
costs timing. ``merge_place_e`` read -56.7 ps after global placement and
-6.4 ps placed, and this one reads -752.8 ps and -133.1 ps. Its worst paths
after design repair run from the drain choice's candidate registers through
the level trees to ``level_pick_q`` across the fence, and once placed from
lane 2's compare address (``u_in/check_addr[76]``) to
``u_check/fresh_waiting[1]``.

Placement and clock stage
-------------------------

========================================= ================= =================
figure                                    58.32 um          78.84 um
========================================= ================= =================
run                                       ``merge_clock_e`` ``merge_clock_f``
cells placed                              66,925            64,160
cell area placed (um2)                    9,863             9,864
utilization placed                        42.05%            29.67%
WNS / TNS at SS, placed                   -6.4 ps / -0.025  -133.1 ps / -10.945
gate copies                               1,290             1,344
setup skew after the tree                 271.2 ps          185.1 ps
setup repair, start                       -268.6 ps, 668    -291.1 ps, 1,133
hold buffers                              10,684            8,893
WNS / TNS at SS after the stage           -147.6 / -5.624   -93.8 / -10.409
hold WNS at FF after the stage            met               met
cells after the stage                     79,548            75,143
utilization after the stage               47.91%            33.46%
========================================= ================= =================

The worst path after the tree is the drain choice again
(``u_pending/candidate_entry[3]`` to ``level_pick_q[39]``, -93.8 ps),
followed by the enable of a copy of lane 0's clock gate from
``lane0_req_valid`` (-93.4 ps). The skew is now set by the east data
memory's clock pin, which joins a leaf after the build::

     491.2 source latency u_pending/u_data_high.u_mem/clk ^
    -327.5 target latency u_arb1/sp_req_data[393]$_DFF_P_/CLK ^

Runtimes: synthesis 193 s, floorplan 162 s, global placement 446 s, design
repair 113 s, detailed placement and timing repair 437 s, clock stage
1,965 s.

Port buffers at their pins
--------------------------

After the tree, 426 nets of ``lane2_req_data`` cross the busiest line of
the 78.84 um strip (x = 310 um), and 455 of ``lane1_req_data`` crossed
x = 165 um on the 58.32 um strip, against 134 before the tree. The clock
stage moves every port buffer to its pin, and a lane's data register that
stands away from its pin is then reached over a long wire behind the
buffer. Lane 1's data registers stand a median of 5.5 um from their pins
but up to 115 um (``merge_clock_c``), because the placer pulls each byte
half towards its memory. This is the largest single source of the crossings
that the tree adds.

Global route
------------

``make route-global-agu_merge THREADS=4`` ran the flow's global route on
the clock stage's database, with M4 and M6 at an adjustment of 0.10 and the
other layers at 0.25. Pin access took 13.5 minutes (54 minutes of CPU). The
resources that the router then reported for the horizontal layers are 40%
above those of the 58.32 um strip::

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal    1213424        871772          28.16%
   M3         Vertical      1593314       1183335          25.73%
   M4         Horizontal    1229562       1028988          16.31%
   M5         Vertical      1227046        905573          26.20%
   M6         Horizontal     901244        790489          12.29%

The first pass left overflow, and the router started its extra rounds
(``GRT-0101``). They took about two minutes each at first and nearly three
later. It had not converged after 32 of its 100 rounds (58 minutes of
rounds, 75 minutes for the stage) when we stopped it in the 33rd, so that
the record could be written in the time we had. The router prints no overflow between rounds and saves nothing when
stopped, so this run gives no overflow figure and no congestion map, and
its repair on routed parasitics did not run.

After it was stopped, one round with congestion allowed and the flow's
layer settings (the probe of ``runs/merge_route_a.rst``, in a folder of our
own at four threads, 95 s) read on the same database::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              871772        471225           54.05%             9 /  1 / 8775
   M3             1183335        524904           44.36%             1 /  8 / 2245
   M4             1028988        591281           57.46%             9 /  1 / 5110
   M5              905573        270227           29.84%             0 /  7 / 1469
   M6              790489        369710           46.77%             4 /  1 / 1722
   Total          4780157       2227347           46.60%            23 / 18 / 19321

================================ ================== ==================
one round after the tree         ``merge_clock_e``  ``merge_clock_f``
================================ ================== ==================
strip                            58.32 um           78.84 um
overflow                         71,671             19,321
M2 / M4 / M6 usage (%)           79.2 / 82.8 / 73.2 54.1 / 57.5 / 46.8
================================ ================== ==================

The layers are now well below the usage at which the lane's routes
converged, so what is left is local. Of the 7,543 congested tiles in the
report, 5,507 lie between x = 280 and 360 um, most of them in the north
half of the strip (y = 40 to 80 um), at the east end of the fence and below
lane 2's pins. Another 1,209 lie between x = 40 and 80 um, by the pins of
the mask register file and the west memory.

Does the strip route
--------------------

Not shown yet. The taller strip has 36.5% more horizontal tracks at every
vertical line, the nets across its busiest line after the tree fell from 89%
to 64% of them, and one round leaves a quarter of the overflow, but the
flow's global route still needed more than 32 rounds. The overflow that
remains sits in one hot spot by lane 2's links, where 426 of lane 2's data
nets cross x = 310 um (below).

What we would do next:

* Take the hot spot at x = 280 to 360 um apart first, with a bounded route
  of 40 rounds with congestion allowed on the database of
  ``merge_clock_f`` and its congestion map.
* Leave each lane link's port buffer where the placer put it, or place the
  link registers under their own pins. The port buffers moved to their pins
  make the largest share of the crossings that the tree adds (426 nets at
  the busiest line).
* Give the placer back its second timing pass without the divergence, or
  repair the drain choice path in another way. The single pass costs about
  125 ps at placement against ``merge_place_e``.
* Keep the 48% target as a listed miss while the height is set by the
  wiring (33.46% after the tree).

Not run
-------

* The end of the global route stage and its repair on routed parasitics,
  the detailed route, the routed repair, the final stage, the GDS and the
  views (``make views-agu_merge``), since the global route did not finish
  in the time we had. ``make scan-shift LEVEL=agu_merge``, ``make
  utilization LEVEL=agu_merge`` on a final database and the sign-off run
  (``signoff run signoff/agu_merge.toml``) were not run for the same
  reason.
* ``make check-floorplan LEVEL=agu_merge`` on the new placement. Its
  utilization rule (48% with 3 points either way, at placement) fails at
  29.67% by design of this run.
* The top on the 78.84 um strip. Its floorplan takes the new height from
  the merge abstract, which has not been written from this database.

.. image:: merge_route_b.png

The picture (``scripts/layout_picture.tcl``) shows the database of
``merge_clock_f`` with cells coloured by module: the fence's 21 columns at
the centre, the lane bands along the north edge, and the write pipe beside
each data memory's pin edge.
