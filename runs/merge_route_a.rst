Merge clock tree and global route on the 58.32 um strip
=======================================================

The placement of ``runs/merge_place_e.rst`` taken through the clock stage
and the global route in a build folder of our own, with ``THREADS=4``. The
clock stage now runs the lane's tree repairs, cuts the scan chains again by
the placed flops' x, and keeps the copies of a gate out of its group where
their registers lie outside it. The global route keeps more of M4 and M6.
The strip reads 47.91% after its tree and -147.6 ps at SS, but it does not
route yet.

Clock tree
----------

The stage was first run with the gate copies and the registers as sinks of
one tree (``-no_insertion_delay``, run ``merge_clock_c1``). That tree had
3,025 sinks and no subtree of its own for the ungated registers, so the
delay buffers of ``flow/lib/clock_fixes.tcl`` had nothing to act on::

   Clock clk
     530.9 source latency u_in/check_addr[99]$_DFF_P_/CLK ^
    -258.0 target latency u_check/apply_target[58]$_SDFF_PN0_/CLK ^
   --------------
     291.1 setup skew

Setup repair started at -411.1 ps on 913 endpoints, the worst on the enable
of a copy of the write pipe's clock gate, and the run was stopped there.

The stage that was kept (``merge_clock_c``) builds the tree as the lane
does. The 1,009 gate copies sit on the root tree, the 2,014 ungated
registers on a subtree of their own, and delay buffers in front of that
subtree bring its mean to the gated registers' mean:

.. code-block:: text

   148 clock gates cloned into 1009 copies.
   Register clock slews at SS: worst 395.0 ps; over 50, 60, 70, 80 ps: 1441, 534, 245, 152.
   101 clock leaves split at 55.0 ps (split).
   Register means at SS: ungated 256.2 ps, gated 372.1 ps.
   Register means at SS: ungated 378.1 ps, gated 370.4 ps.
   7 delay buffers ahead of the ungated registers (clk_regs_delay).
   Scan reorder: 8 chains over 12258 flops, 96 link buffers removed.

Read on the stage's database with wires estimated from the placement, at
SS, the clock arrives at the registers as follows:

============================ ======= ======== ======== ========
clock pins                   count   earliest mean     latest
============================ ======= ======== ======== ========
gate copies                  1,101   315.0 ps 332.3 ps 392.8 ps
gated registers              10,218  346.9 ps 369.2 ps 423.0 ps
ungated registers            2,040   355.1 ps 383.3 ps 571.8 ps
============================ ======= ======== ======== ========

The registers' mean is 371.5 ps, and 12,217 of the 12,258 lie within
47.15 ps of it, which is 5% of the period. None is earlier. Of the 41 that
are later, 36 stand behind five buffers that the tree's own net repair put
on long clock nets (``Inserted 7 buffers in 5 nets``, instances
``wire22285`` to ``wire22291``, and the copies that the leaf split made of
them), three of them nets of lane 3's gate copies and two leaves of the
ungated subtree. The other 5 are registers of lane 2's clock gate at up to
423 ps. A register counts as gated in the table when a clock gate drives its
clock net directly, so the 36 are counted as ungated. Most of the 36 are the compare address
registers of lane 3 (``u_in/check_addr[78]`` to ``[103]``, 501 to
572 ps), and ``u_in/req_ready[3]`` at 564.6 ps is the start of the worst
skew::

     564.6 source latency u_in/req_ready[3]$_SDFF_PN0_/CLK ^
    -273.9 target latency u_in/g_lane[3].u_gate.u_icg_clone30/CLK ^
   --------------
     312.4 setup skew

Setup repair went from -452.2 ps (807 endpoints) to -180.9 ps (277
endpoints, worst ``lane3_req_ready``). Hold repair then found 3,474
endpoints, the worst -181.0 ps on a scan input (``u_in/check_addr[97]/SI``),
and met hold with 12,889 buffers (6.9% of the area). Most of them stand on
the lane input ports and the shift paths. The stage ends at:

============================== ================ ================
figure                         placed           after the tree
============================== ================ ================
cells                          66,925           81,451
cell area (um2)                9,863            11,302
utilization                    42.05%           48.19%
WNS at SS (layout mode)        -6.4 ps          -247.7 ps
TNS at SS                      -0.025 ns        -40.030 ns
hold WNS at FF                 0.0 ps           +7.4 ps
============================== ================ ================

The worst path after the tree runs from the last flop of chain 6 through
seven hold buffers to ``scan_out[6]`` (-252.3 ps in our own session). The
restriped chains run from west to east within their stripes, so the chains
east of the centre end far from their ports at the centre of the north
edge.

The utilization of 48.19% after the tree is inside the 46% to 50% band and
within 0.2 points of the 48% that the height was chosen for. The tree of
``merge_clock_e`` below reads 47.91%.

Runtime of the clock stage: 1,753 s.

Gate copies outside their band
------------------------------

The late compare address registers came from the floorplan's lane bands.
Each lane's clock gate stands in its band, in the north rows below the
lane's pins, and the same gate clocks the lane's compare address registers
in the check fence, for lane 3 between 150 and 370 um away. Every copy of a gate joined the
gate's group, so the copies that drive the compare addresses were
legalized back into the band::

   LEAF wire22333 at 250.398 41.58 BUFx16f_ASAP7_75t_SL; driver u_in/g_lane\[3\].u_gate.u_icg_clone2 ICGx5_ASAP7_75t_L at 369.306 54.0; sinks x 144 151

(read on the database of ``merge_clock_d`` below). The tree's net repair then put
buffers on those long nets. Two changes followed, both in the clock
stage and run in folders of our own from the same placed database
(``THREADS=3``, beside a one-thread global route):

* ``merge_clock_d``: ``gate_cluster_span`` (30 um) cuts every cluster of a
  gate's registers that spans more than that, as well as every cluster of
  more than 16. This alone changed little, because the copies still stood
  in the band.
* ``merge_clock_e``: a copy also joins its gate's group only if the centre
  of its cluster lies inside the group's region
  (``flow/lib/clock_tree.tcl``). The copies of the lane gates that drive
  the compare addresses now stand within a few um of them, outside the
  bands (lane 3's own gate at x = 98.9 um for registers from 95.8 to
  111.8 um).

================================ ================= ================= =================
figure                           ``merge_clock_c`` ``merge_clock_d`` ``merge_clock_e``
================================ ================= ================= =================
gate copies                      1,009             1,290             1,290
buffers of the tree's net repair 7 in 5 nets       12 in 9 nets      3 in 2 nets
clock slews over 50 / 70 ps      1,441 / 245       577 / 63          510 / 6
registers late / early of window 41 / 0            42 / 0            6 / 2
setup skew                       312.4 ps          331.7 ps          271.2 ps
setup repair, start              -452.2 ps, 807    -451.2 ps, 818    -268.6 ps, 668
setup repair, end                -180.9 ps, 277    -156.3 ps, 246    -147.2 ps, 53
hold buffers                     12,889            11,492            10,684
WNS at SS after the stage        -247.7 ps         -193.0 ps         -147.6 ps
TNS at SS after the stage        -40.030 ns        -21.347 ns        -5.624 ns
cells after the stage            81,451            \                 79,548
utilization after the stage      48.19%            \                 47.91%
one round of global route        77,469            79,342            71,671
================================ ================= ================= =================

The slews are those of the registers at SS before the leaf splits, and
the window is 47.15 ps either side of the registers' mean. The six late
registers of ``merge_clock_e`` hang on two long leaves of
the ungated subtree, and ``u_in/req_ready[3]`` (518.6 ps against a mean of
355.8 ps) is still the start of the worst skew. The better tree takes the
setup miss to -147.6 ps and its total to a seventh, but one round of the
global route falls only from 77,469 to 71,671 (M2 79.2%, M4 82.8%), and
the hold nets across x = 160 um only from 389 to 332. The committed flow
is that of ``merge_clock_e``. It was run at three threads rather than the
partition's four, so ``make cts-agu_merge THREADS=4`` may differ from it
slightly. Runtimes: 1,862 s and 1,771 s.

Scan chains
-----------

The chains were stitched after the first placement pass in stripes of that
pass, and the timing-driven pass then moved the flops. With
``scan_restripe`` set in ``flow/agu_merge/clock.tcl``, the clock stage cuts
the 12,258 flops again into eight stripes of the placed x, and each chain
keeps its ports and is ordered by clock leaf as before. Counted from the
pins of every net on a scan input:

========================================= ============= ==============
figure                                    placed        after the tree
========================================= ============= ==============
east-west span of the scan nets           0.118 m       0.083 m
scan nets across x = 195 um               284           218
scan nets across x = 300 um               354           293
========================================= ============= ==============

Far fewer nets would cross if the flops were linked in order of x alone,
but the leaf order is kept, because neighbours on different leaves took a
hold buffer on most shift paths. Each leaf spans up to 50 um, so a chain
still runs back and forth across a line once for each pair of neighbouring
leaves.

Global route
------------

``make route-global-agu_merge THREADS=4`` ran the flow's global route on the
database of ``merge_clock_c``, with M4 and M6 at an adjustment of 0.10 and
the other layers at 0.25. Its pin access took about 25 minutes in one
thread, and its overflow rounds about 2.8 minutes each. It had not converged after 20 of its 100 rounds
(83 minutes in all), and we stopped it there, since the remaining rounds
would have run past the time we had. The router prints no overflow between
rounds, so the figures below come from global routes of our own on the
same databases with congestion allowed (``global_route -allow_congestion``
with the flow's layer settings, in folders of our own, one thread). They
save nothing.

Every figure is that of one round.

================================= ================= ======== ===================
database                          layers            overflow M2 / M4 / M6
================================= ================= ======== ===================
``merge_rtl_b2`` placed, 55.62 um all at 0.25       103,882  90.8 / 92.3 / 79.0%
placed                            M4 and M6 at 0.10 19,742   67.1 / 75.1 / 68.2%
tree of ``merge_clock_c``         all at 0.25       157,057  92.9 / 91.9 / 79.4%
tree of ``merge_clock_c``         M4 and M6 at 0.10 77,469   80.5 / 83.6 / 74.0%
tree of ``merge_clock_c``         M4 and M6 at 0    33,839   69.2 / 75.8 / 68.9%
tree of ``merge_clock_e``         M4 and M6 at 0.10 71,671   79.2 / 82.8 / 73.2%
================================= ================= ======== ===================

After the tree of ``merge_clock_c``, with the flow's settings, one round
reads::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              603272        485371           80.46%            16 /  1 / 36818
   M3              842091        550282           65.35%             1 /  9 / 6968
   M4              734760        614247           83.60%            10 /  3 / 21233
   M5              653717        357808           54.73%             1 /  7 / 4058
   M6              584894        433007           74.03%             7 /  1 / 8392
   Total          3418734       2440715           71.39%            35 / 21 / 77469

Ten rounds of the same route still left overflow, and the router then began
to drop the clock nets' non-default rule one net at a time
(``GRT-0273 ... clknet_0_clk_root_regs``) and start ten more rounds. It was
stopped in that loop.

.. image:: merge_route_a_congestion.png

The picture (``scripts/density_picture.py``) shows the 14,723 congested
tiles of that one-round route. They lie from x = 67 to 432 um (5% to 95%),
and 4,537 of them between x = 140 and 180 um, where the four lanes'
compare address registers stand (mean x = 160 um) in lane 1's band, with a
second, lighter peak from 280 to 330 um. There are also tiles around the
mask register file's pins and by the east memory's pin edge.

What the tree adds
------------------

The demand of the one-round route grows from 2,053,064 to 2,440,715 (19%)
between the placed database and the database after the tree, and the
overflow from 19,742 to 77,469. The cells grow from 66,925 to 81,451. Hold
repair reports 12,889 buffers (``RSZ-0032``), and 7,221 instances named
``hold*`` are left in the database, all ``BUFx2_ASAP7_75t_R``. Traced back
to where their chain starts, 4,213 of them follow an input port directly,
2,286 follow logic and 722 a flop. Most stand on the lane links, whose
minimum input delay of 0 is counted from the registers' mean arrival, so
every link register clocked after the mean needs buffers. The gate copies
with their enable trees, the 318 and 112 buffers of the two trees and the
leaf copies add the rest.

Does the strip route
--------------------

Not yet. The placed strip of 58.32 um comes closer: one round leaves 19,742
overflow with M4 and M6 at 0.10, a fifth of what ``merge_rtl_b2`` left at
55.62 um with every layer at 0.25. It still does not converge on its own.
A route of the placed database with 40 rounds and congestion allowed had
passed 37 rounds without converging when we stopped it for lack of time.
The clock stage then takes one round to between 71,671 and 79,342. What we
would do next:

* Cut the hold buffers on the lane links, which cost 4,213 cells that only
  delay an input, before anything else. The link registers clocked after
  the mean need them, and the tree's late leaves (lane 3's compare
  addresses at up to 572 ps) make them worse.
* Shorten the two long leaves of the ungated subtree that are left in
  ``merge_clock_e`` (``u_in/req_ready[3]`` at 163 ps after the mean).
  A smaller sink cluster diameter for the merge partition is the first
  setting to try.
* Let M4 and M6 keep all their tracks. One round after the tree of
  ``merge_clock_c`` then leaves 33,839 overflow against 77,469, which still
  does not close without the items above.
* Find what the placed strip itself lacks, from the congestion of a route
  of the placed database that is let run to its end.

Not run
-------

* The detailed route, the routed repair, the final stage, the GDS and the
  views (``make views-agu_merge``), since the global route did not finish.
  ``make scan-shift LEVEL=agu_merge`` and the sign-off run were not run for
  the same reason. ``make utilization LEVEL=agu_merge DB=4_cts`` passes at
  48.19%. On ``3_place`` it fails at 42.05%, because the band is meant for
  the strip with its tree.
* Timing on the global route's parasitics, and its hold repair.
* The one-tree clock stage (``merge_clock_c1``) past the start of its setup
  repair, so its hold buffers and utilization are not known.
* ``merge_clock_e`` through ``make`` at four threads, and any global route
  of it beyond one round.
* ``make check-floorplan LEVEL=agu_merge`` on the new placement. Its
  utilization rule (48% with 3 points either way, at placement) was not
  changed with the height.
