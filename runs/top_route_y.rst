Top: the clock at its pin, the clock wire estimate and the early clocks
=======================================================================

The top's clock tree and global route were run six more times on the
placement of ``top_route_v`` and ``top_route_w`` (``build/agu_top/3_place.odb``)
with the early views of both partitions. Each run started from a copy of
that database, and ``flow/agu_top/clock_tree.tcl`` and ``global_route.tcl``
ran directly, in the environment that ``run_back`` in ``flow/agu_top/top.mk``
gives them (early views, four threads), from copies of the flow that carried
the changes below. The top's make goals were not used, because their stamps
would have taken the top back to synthesis. Runs y3 and y5 are global routes
of the tree databases of y1 and y4. Every figure rests on early views and is
an estimate.

==================== ========= ========= ========= ========= ======= =======
run and stage        WNS ps    TNS ns    hold ps   cells     util.   time
==================== ========= ========= ========= ========= ======= =======
w 4_cts              -58.7     -0.798    -7.8      30,235    16.35%  1,383 s
w 5_1_route_global   -100.2    -1.057    -44.0     30,742    16.59%  1,486 s
y1 4_cts             -57.3     -0.788    -0.5      30,254    16.37%  1,216 s
y1 5_1_route_global  -160.4    -1.127    -30.2     30,768    16.59%  969 s
y2 4_cts             -63.8     -1.103    -6.0      30,231    16.35%  1,356 s
y2 5_1_route_global  -187.1    -1.166    -61.9     30,679    16.55%  866 s
y3 5_1_route_global  -160.4    -0.648    -30.2     30,787    16.60%  995 s
y4 4_cts             -25.8     -0.695    -13.9     30,259    16.37%  1,390 s
y4 5_1_route_global  -50.7     -0.994    -37.1     30,779    16.60%  989 s
y5 5_1_route_global  -47.7     -0.897    -37.1     30,822    16.62%  1,031 s
y6 4_cts             -39.9     -0.481    -0.6      30,251    16.36%  1,504 s
y6 5_1_route_global  -52.7     -0.330    -41.9     30,746    16.60%  915 s
==================== ========= ========= ========= ========= ======= =======

===== ====================== ==================== ============== ==============
run   clock pad, chains      clock estimate       early clock    final repair
      along y                0.25 fF/um           tries
===== ====================== ==================== ============== ==============
y1    yes
y2                           yes
y3    y1's tree                                                  yes
y4    yes                    yes                  yes
y5    y4's tree              y4's tree            y4's tree      yes
y6    yes                                         yes            yes
===== ====================== ==================== ============== ==============

No global route left overflow (22.5% of the resources in use). The layout
picture ``runs/top_route_y.png`` shows y5.

The clock input
---------------

The ``clk`` pin stands on the north edge in the 6.048 um channel between
lanes 1 and 2. The floorplan gives that channel rows, and the placement kept
the ``rst_n`` port buffer at its pin (257.2, 283.0 um). The clock stage cuts
the rows of every channel from the lanes' bottom edge up before each
legalisation, so the clock port buffer made at the pin went to the nearest
row at y = 129.6 um, with the partitions' buffer beside it. The port net ran
155 um on the outside driver (``BUFx2_ASAP7_75t_R``). Run w at global route,
late and early at SS::

     2   30.8  248.0  137.6  137.6 ^ clk (in)
     2   30.0  241.3  121.3 1064.3 ^ clk (in)

The top's registers and the partitions part at that net, so its 16 ps of
late against early delay stood in every path between them, and its 137 ps
stood in every clock latency.

A channel with a pin on the north edge now keeps its top 2.16 um of rows,
eight rows of 3.9 um (``pin_pad_depth`` in ``flow/agu_top/back_end.tcl``).
The ``clk`` and ``rst_n`` port buffers and the partitions' buffer stand
there. The partitions' clock chains then start at the north edge, and they
must run down the channel first. Along x first, as before, their first
buffers would stand on the lanes' top edge, where there is no row. For these
runs the chain in ``flow/lib/clock_tree.tcl`` runs along y first. That
change was made in the copies only and is not in the flow yet.

With the pad the clock input reads 3.6 fF, a 32.5 ps slew and 13.9 ps at the
tree, and 14.4 ps at global route. In y5 the pad holds both clock buffers,
the ``rst_n`` buffer, the first buffer of each chain and 20 of the 42 balance
buffers, in about 28 um of row. The chains grow to 7, 5, 4, 6 and 4
buffers (371.7 um to lane 0), and the registers' mean falls from 816.8 to
778.1 ps at global route. The feedthrough windows at the tree (worst input
setup at SS and hold at FF) open by 7 to 14 ps.

============ ================ ================
partition    w setup / hold   y1 setup / hold
============ ================ ================
u_lane0      4.8 / -7.6       8.6 / -2.8
u_lane1      -4.1 / 10.8      13.4 / 6.9
u_lane2      1.8 / 11.1       2.9 / 17.1
u_lane3      -5.2 / 9.1       -1.2 / 12.9
u_merge      -14.3 / 0.7      -9.0 / 3.1
============ ================ ================

At global route y1 is worse than w, from the reset copies' clocks and two
return nets, both described below.

The clock wire estimate
-----------------------

We timed every clock pin of run w's global-route database on the route and
on the placement estimate, from the port buffers' inputs so that the outside
driver drops out. On M5 (``set_wire_rc -clock -layer M5``) the 5,772
register clock pins came 41.4 ps later on the route (rms 45.5 ps, at most
87.2 ps), the 381 clock gates 41.7 ps later and the partitions' clock pins
7.8 to 26.0 ps later. Per net, the route is longer than the Steiner
estimate, by an amount that differs from net to net (wire delay at SS, from
the driver to its farthest sink, and the routed length from the guides):

=========================== ===== ======== ========== =========== =========
net                         sinks HPWL um  routed um  estimate ps route ps
=========================== ===== ======== ========== =========== =========
clknet_0_clk_root           2     70.2     109.4      3.6         11.8
clknet_3_3_0_clk_root       13    85.3     134.6      22.2        56.6
clknet_1_1_0_clk_root_regs  6     240.4    292.5      49.2        71.9
clknet_leaf_9_clk_root_regs 13    145.4    201.2      26.9        42.7
clk_partitions              7     157.2    177.8      15.4        27.8
=========================== ===== ======== ========== =========== =========

The wire capacitance of ``clknet_0_clk_root`` was 12.0 fF on the estimate and
20.3 fF on the route. A layer alone does not close the gap: M4 left the
registers 33.1 ps late, M4 and M5 together 36.3 ps. Capacitance moves the
estimate most, because the routed resistance per um stays near M5's with
part of each net on M6 and M7. Route minus estimate, at SS:

============================ ==================== ============== ========
estimate (ohm/um, fF/um)     registers, mean/rms  lane pins      u_merge
============================ ==================== ============== ========
M5 (19.3, 0.172)             41.4 / 45.5          7.8 to 26.0    8.7
19.3, 0.25                   6.7 / 11.2           -22.1 to 2.1   -8.9
22, 0.25                     1.8 / 9.4            -27.2 to -0.9  -10.8
17, 0.27                     2.2 / 8.0            -24.7 to -0.4  -11.4
19.3, 0.25 on y2's tree      9.4 / 17.0           -9.8 to 5.3    -1.9
============================ ==================== ============== ========

We took M5's resistance and 0.25 fF/um (``flow/agu_top/clock.tcl``). No
value per um brings the registers and the partition pins together, since the
register tree's fan-out nets add pin access and detours at every sink, and
about 12 ps remain between them on both trees. What the balance needs is
that the partitions' pins and the registers' mean move alike from the tree
to the global route. They did so only with both the pad and the new
estimate (drift at SS, ps):

===== ============= ======== ======== ======== ======== ========
run   register mean u_lane0  u_lane1  u_lane2  u_lane3  u_merge
===== ============= ======== ======== ======== ======== ========
w     26.1          -15.9    -0.2     -6.3     2.4      -14.9
y1    42.3          21.1     15.0     6.0      8.1      4.1
y2    2.5           -7.7     -23.6    -19.5    -19.2    -16.4
y4    -21.6         -20.8    -11.3    -20.0    -21.9    -24.9
===== ============= ======== ======== ======== ======== ========

In w and y1 the pins moved 21 to 42 ps against the mean, in y4 within
11 ps. In y4 both came about 20 ps earlier on the route than on the new
estimate, which cancels in the balance. Without the pad (y2) the pins still
moved 10 to 26 ps against the mean.

The estimate cannot follow a single detour. On y2's global-route database
the hold of ``u_xbar/entry[285]`` read +7.6 ps on the estimate and -61.9 ps
on the route, because the routed ``clknet_3_3_0_clk_root`` took the stage of
``clkbuf_leaf_80_clk_root`` from 43.1 to 99.1 ps at FF.

The early clocks
----------------

``tap_early_registers`` (``flow/lib/clock_taps.tcl``) picks the net whose
arrival plus 20 ps a buffer comes nearest below the target, then keeps the
branch whatever it arrives at. In run w three of the five reset copies ended
later than on their own leaf::

  u_reset/lane_rst_n\[0\]$_DFF_P_: clock from clknet_leaf_4_clk_root_regs, 1 buffers, arrival 801.8 ps
    (was 739.3 ps on clknet_leaf_9_clk_root_regs) against the target 770.5 ps at SS.
  u_reset/lane_rst_n\[3\]$_DFF_P_: clock from clknet_3_3_0_clk_root, 3 buffers, arrival 900.5 ps
    (was 860.0 ps on net7474) against the target 770.5 ps at SS.

Lane 3's three ``BUFx4f_ASAP7_75t_L`` over 223 um took 114.6, 68.7 and 60.4 ps
at global route, and its reset pin read -100.2 ps. In y1 the same step gave
it five buffers and 851.2 ps against 805.1 ps on its leaf, and -160.4 ps at
global route.

In a copy of ``clock_taps.tcl`` the choice now counts 15 ps a buffer and
0.5 ps per um to the register. Up to three taps are built and timed, a
branch that ends more than half a step after the target is taken out again,
and a register keeps its own leaf when no branch arrives earlier. In y4 the
target was 761.2 ps.

================== ============= =============
reset copy         own leaf ps   kept ps
================== ============= =============
lane_rst_n[0]      730.8         730.8 (leaf)
lane_rst_n[1]      789.1         644.8
lane_rst_n[2]      831.3         764.2
lane_rst_n[3]      868.6         755.4
merge_rst_n        790.9         761.4
================== ============= =============

The reset pins then read +54.0 ps of setup at the worst at global route.
Lane 1's copy ended 116 ps ahead of its target after eight buffers, and its
hold at the lane's reset pin was -6.5 ps at global route. The later copies
tap lane 1's branch, so one branch loads another. The tries took about five
minutes of the stage (y6 against y1).

Return nets after the last legalisation
---------------------------------------

``sp3_rsp_data[151]`` and ``sp2_rsp_data[187]`` reach their entry registers
through one net of 57.7 to 62.1 fF each. After the stage's incremental route
their slews were 681 ps (w), 822 ps (y1) and 920 ps (y2), above the 320 ps
limit, for -99.9 to -187.1 ps. The repair had seen them buffered. With
``route_final_repair`` the stage repairs once more on that route, as the
merge partition does. In y3 it found 5 slew violations and added 7 buffers,
the return data went from -152.4 to -9.0 ps and the total from -1.127 to
-0.648 ns, for 26 s more.

Boundary paths at global route
------------------------------

Worst setup and hold slack (ps) of each group of paths, timed again on each
run's global route:

=============================== ============== ============== ============== ============== ==============
paths                           w              y1             y2             y5             y6
=============================== ============== ============== ============== ============== ==============
reset copies into partitions    -100.2 / 0.5   -160.4 / 16.0  -108.8 / -5.6  54.0 / -6.5    15.6 / -2.5
``sp*_req_credit`` into merge   -53.0 / 28.2   -50.1 / 29.2   -33.7 / 14.5   -20.0 / 5.7    -52.7 / 30.9
engine inputs into lanes        -34.8 / 21.2   -38.7 / 7.5    -27.5 / 2.4    -4.6 / -3.5    -38.1 / 6.9
return data into crossbar       -98.3 / -44.0  -152.4 / -30.2 -171.4 / -61.9 -7.0 / -37.1   1.6 / -41.9
return valid and tag            -23.6 / -29.3  -26.3 / -23.0  -24.7 / -37.9  -9.9 / -9.2    -6.9 / -8.9
lanes into top registers        10.7 / 46.8    6.6 / 53.5     -2.5 / 67.0    -47.7 / 63.9   7.7 / 53.6
merge into top registers        214.6 / -20.5  187.6 / -10.5  200.0 / 3.6    192.8 / 16.4   197.0 / -7.7
scratchpad requests out         -2.4 / 8.7     9.0 / 10.8     -10.4 / 24.8   10.1 / 34.2    19.4 / 8.4
registers' mean at SS           816.8          778.1          820.1          762.4          780.3
=============================== ============== ============== ============== ============== ==============

y5 and y6 differ by the clock estimate only. In y5 setup and hold of the
feedthrough inputs lie within 26 ps of each other at global route (credits
-20.0 / 5.7). In y6 they lie 45 to 84 ps apart (credits -52.7 / 30.9), as in
w (56 to 81 ps). We take y5 as the best global route. y6 has the smaller
total (-0.330 ns), since it was spared the lane 3 paths below.

What is left
------------

* Lane 3's ``desc_ready`` and status outputs into ``u_descq`` at the west
  end (-47.7 ps in y5). The endpoint ``head[1][3]`` read -47.1 ps there and
  +22.0 ps in w. The wire across the band took 369 ps through four buffers
  in y5 against 233 ps in w, and the queue's ungated registers
  (``clk_root_regs``) are clocked at 610 ps, 152 ps ahead of the mean.
* The feedthrough windows themselves. The merge partition's credit inputs
  have -14.3 ps between setup and hold and lane 0's engine inputs -7.5 ps.
  The top's registers and the partitions part at the clock port, so the 5%
  derate applies to the whole of both clock paths, which costs each window
  about 50 ps at SS and 30 ps at FF (762 ps to the registers' mean and
  302 ps to the merge pin in y5). The partitions' 30 ps port margin
  (``doc/timing.rst``) does not cover that.
* Hold on port 3's return data into the crossbar (-37.1 ps in y5, -44.0 ps
  in w). In y2 one routed detour of the tree caused it (above), and y5 was
  not traced.
* The ``hclk`` port buffer stands 96 um east of its pin, beyond the queue
  memory, and its pin wire reads 78 ps at SS. It was not changed.

Not run or unchecked
--------------------

* The trials stopped at global route. No detailed route, routed repair or
  sign-off ran on them, and the partitions' final views were not used.
* The two changes in ``flow/lib`` (chains along y, early clock tries) ran
  from copies and are not in the flow. The pad in ``back_end.tcl`` must not
  run without the chain change, which was not tried.
* Of the floorplan checks, the channel check passes on y5 (widest channel
  6.912 um, limit 10 um). The pad keeps rows that the floorplan made, no pin
  moves in these stages, and the limits fix no pin position of the top.
  ``scripts/check_floorplan.tcl`` has no targets for the top.
* Runs differ from one another by 30 to 100 ps on single long data nets
  (the return nets, lane 3's ``desc_ready``) with the same placement, so a
  gain below that on one path is not shown by one run.
