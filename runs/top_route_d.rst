Top with return fences, clock wires on M4 and up and setup-safe hold repair
==========================================================================

``top_route_c`` left the top at -172.3 ps after the tree and -250.5 ps at
global route, with hold falling from -16.1 to -103.5 ps between the two, and
its global route stage stopped in hold repair with DPL-0036. We traced the
three timing causes on that run's clock-tree database and ran the fixes for all four
problems in one run from the floorplan::

    make top-route-global TOP_THREADS=3 PLACED_agu_lane=<lane_route_d 3_place.odb> \
      PLACED_agu_merge=<58.32 um merge 3_place.odb> VIEWS_agu_lane=<lane final views>

The partition views were:

* lane, floorplan and placement: the placed abstract of ``lane_route_d``'s
  ``3_place`` database (written again, since its path changed);
* lane, from the clock tree on: its final views, written one corner a
  session from ``lane_route_d``'s ``6_final`` after the final stage's net
  renaming (tree 1.06 ps later at SS than the copy that ``top_route_c``
  read);
* merge partition: the placed abstract of the 58.32 um strip, with the
  stand-in tree of 210 to 450 ps at SS, because no routed merge view exists.

Every merge-side figure rests on that stand-in, and the queue memory has a
typical view only, so the timing below is an estimate.

Diagnosis
---------

Two global-route probes of ``top_route_c``'s clock-tree database (four
rip-up rounds, no pin access, parasitics from the route) showed the causes.

Hold buffers ahead of setup-critical logic. The clock stage repaired hold
with ``-allow_setup_violations``. On ``sp1_rsp_tag[7]`` three HB4xp67 added
324 ps ahead of ``u_xbar/lane[0].request[1]``, and on ``sp1_rsp_valid`` one
added 127 ps ahead of the input buffer that feeds both the entry registers
and the entry gates' enables. At global route a fourth sat on the output of
``u_xbar/lane[3].request[0]`` (146 ps), ahead of the select tree of 512
return multiplexers.

Clock wires. The tree is built and repaired on wires estimated on M5, but
the router laid the trunks mostly on M2 and M3::

    clknet_3_7_0_clk_root    201.2 um   M2 68.4  M3 68.4  M4 64.4
    clknet_3_2_0_clk_root    175.6 um   M2 63.3  M3 44.5  M4 48.5  M5 12.0  M6 7.4

On those parasitics the top's registers were clocked later than on the
estimate by far more than the partitions' clock pins, and unevenly:

======================================== ============ =============
clock arrival at SS, route against         all layers   clock on M4
estimate                                                 to M7
======================================== ============ =============
top registers, mean                        +63.8 ps      +26.8 ps
top registers, range                       +31 to +119   +8 to +81
partition clock pins, mean                 +38.7 ps      +19.3 ps
hold WNS at FF after four rounds           -70.4 ps      -33.3 ps
======================================== ============ =============

The worst hold ends were the entry registers behind ``clkbuf_leaf_52``,
whose input wire from ``clkbuf_3_7_0`` took 133.5 ps at FF against
55.2 ps for the launching leaf.

Return registers. Lane 0's return pins lie at x = 20.7 to 74.6 um, but the
placer stood each return register at its bit's column beside the four
ports' entries, at x = 113 to 400 um. The register then drove the whole
wire to the lane inside the port budget::

    u_xbar/lane_data[454]$_DFF_P_   at x = 363.7 um
    u_lane0/rsp_data[454] pin       at x = 42.8 um
      72.1  91.4   42.2 1019.6 ^ u_xbar/_16185_/Y (INVx3_ASAP7_75t_SL)
          1457.3  485.9 1505.5 ^ u_lane0/rsp_data[454] (agu_lane)
                        -237.7   slack (VIOLATED)

=========== ============================================
lane        register to pin, median / 90% / largest
=========== ============================================
0           179 / 305 / 350 um
1           18 / 69 / 127 um
2           27 / 136 / 172 um
3           63 / 275 / 311 um
=========== ============================================

DPL-0036. On global-route parasitics the repairs legalise the cells they
add on their own, and the hold repair's first legalisation met 21 buffers
that design repair had just added by the queue, unprepared by the top's
fence and row step (``back_end.tcl``).

Fixes
-----

* ``flow/agu_top/back_end.tcl``: the top's ``repair_timing`` wrapper runs
  the fence and row preparation before every repair, prepares again and
  repeats a repair whose own legalisation fails (at most three tries), and
  hold repair drops ``-allow_setup_violations`` and keeps 10 ps of setup
  slack (``hold_setup_margin_ps`` in ``clock.tcl``).
* ``flow/agu_top/clock.tcl``: clock nets route on M4 to M7.
* ``flow/agu_top/floorplan.tcl``: every register that drives one lane input
  and nothing else, through single-input cells, is fenced with those cells
  under its lane's pins (1,038 cells a lane, 41 by 12.96 um at 40%). The
  long wire then feeds the register, which has the whole period. Lane 0's
  fence stands east of the west fences, at x = 87.7 to 128.7 um.
* ``flow/agu_top/groups.tcl``: added buffers join a return fence only
  inside its own box; only the west fences take buffers west of them.

Placement and tree
------------------

=================================== ================= =================
figure                              ``top_route_c``   this run
=================================== ================= =================
placed WNS at SS                    -87.4 ps          -248.5 ps
placed TNS at SS                    -0.147 ns         -2.391 ns
placed cells / utilization          29,642 / 13.03%   32,045 / 15.15%
after tree, setup WNS at SS         -172.3 ps         -137.9 ps
after tree, setup TNS at SS         -12.686 ns        -5.863 ns
after tree, hold WNS at FF          -16.1 ps          -13.9 ps
hold buffers of the clock stage     3,589             2,797
cells / utilization after tree      28,277 / 14.29%   29,786 / 16.11%
clock stage time                    1,286 s           1,385 s
=================================== ================= =================

After the tree the enable and request paths have left the worst list: hold
repair now keeps its buffers off them. The worst placed path is a scan
input in the queue fence strung through 47 ``rebuffer`` cells
(``u_descq/desc_data[15]`` to ``desc_data[27]/SI``), which the clock stage
brings to -103.3 ps. Every other path in the tree's worst twenty is a
return port into an entry register (-137.9 to -99.0 ps), for example::

    470.0 1220.9 ^ input external delay
     56.6 1277.4 ^ sp3_rsp_data[311] (in)
     27.8 1305.2 ^ wire5706/Y (BUFx12f_ASAP7_75t_SL)       at x = 291.0, y = 62.1 um
     45.5 1350.7 ^ wire7714/Y (BUFx16f_ASAP7_75t_SL)       at x = 362.1, y = 61.6 um
    116.7 1467.4 ^ wire5201/Y (BUFx12f_ASAP7_75t_SL)       at x = 497.8, y = 18.1 um
    178.8 1646.2 ^ u_xbar/entry[311]$_DFF_P_/D              at x = 281.2, y = 89.6 um
                 -137.9 slack (VIOLATED)

The pin is at x = 290.4 um, and the wire runs to the south-east corner and
back. The global placement had put a tenth of the return ports' buffers
into the south corners, 150 to 220 um east or west of their pins, which
``top_route_c``'s placement never did (offset of a port's first cells
from its pin, by pin position)::

    pins          this run: median  10%      90%    top_route_c: 10%   90%
    150-200 um              -0.4   -157.1    1.0                  -1.0   1.2
    200-250 um              -1.0   -207.3    0.6                  -1.3   0.9
    250-300 um               0.8     -0.6  218.7                  -1.1   0.9
    300-350 um               0.3     -1.2  176.9                  -1.1   0.9

Global route
------------

The stage's pin access took 8 minutes. Its route had not converged after
21 rip-up rounds and 28 minutes, with the rounds slowing from one to about
2.5 minutes, so we stopped it; no ``5_1_route_global`` database exists from
this run. A three-round probe of the same clock-tree database
(``review_route.tcl`` at 0.10) showed why::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1086187        379798           34.97%             2 /  0 / 68
    M4             1003623        481798           48.01%             7 /  0 / 4195
    M6              741591        310662           41.89%             5 /  0 / 3687
    Total          8299424       2099009           25.29%            15 /  4 / 7961

    area        markers   overflow layers
    band_west       259        348 - 259
    band             22         23 - 22
    lanes           253        333 - 253

The demand is 16% above ``top_route_c``'s converged route (1,813,184), and
the probe left 539 congested tiles after three rounds against 333. The
detours of the return ports' wires, east and west through the band and
back, are demand that the earlier placement did not have, and
``top_route_e`` removes them.
