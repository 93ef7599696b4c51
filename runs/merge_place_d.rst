Merge strip planned again for routing
=====================================

The fourth placement of ``agu_merge``, on the unchanged RTL of ``9de1337``,
after a diagnosis of ``merge_place_c`` and ``merge_clock_a``. The strip is
now 479.358 by 55.62 um, with the data memories at its two ends and the
same-line check, tags, pending entries and read slots in a fence at its
centre. It places at -96.7 ps, but its middle needs more horizontal tracks
than the strip has, and the clock tree stage stops on hold repair. Nothing
was routed.

Diagnosis
---------

We measured the databases of ``merge_place_c`` (placed) and
``merge_clock_a`` (after the tree) in sessions of our own.

Placement. The check and the entries it compares were spread over the whole
strip, and the read slots sat at its west end:

=================================== ======= ======== ===================
cells of ``merge_place_c``          count   mean x   10% to 90% of x
=================================== ======= ======== ===================
``u_check`` logic                   17,082  279 um   41 to 400 um
read slot registers                 912     44 um    14 to 90 um
tag registers                       1,664   292 um   80 to 398 um
``u_pending``                       23,361  360 um   140 to 465 um
lane input data registers           2,048   206 um   89 to 321 um
=================================== ======= ======== ===================

East-west wiring. The placed nets spanned 1.256 m east to west and 0.241 m
north to south. Nets between buffers that the flow added carried 48% of the
east-west length. The largest flows were the request data of lanes 3 and 0
from the strip's short edges to registers near the centre (512 nets each,
261 um and 192 um on average), the lane addresses to the compare and slots
(2,079 buffers, 39.9 mm), and the pending entries' own logic (54 mm). The
probe of ``merge_clock_a`` needed 222% of M2, 183% of M4 and 115% of M6,
against 81% of M3 and 42% of M5, which is 178% of the horizontal tracks.

Hold buffers. Of the 8,400, about 920 chains end on scan inputs and about
1,000 on data inputs of registers, and 639 start at lane input ports. The
tree builder puts the 881 clock-gate copies on a tree of its own, as it does
macros (clustered by four over 93.6 um), and its latency balancing finds no
path for any sink::

   [INFO CTS-0011]  Clock net "clk_root" for macros has 883 sinks.
   [WARNING CTS-0179] No paths found for pin u_arb0/arb_addr_q\[0\]$_DFF_P_/CLK.
   [INFO CTS-0036]  inserted 0 delay buffers

At SS the gated registers are clocked 358 to 599 ps after the clock pin
(mean 442 ps) and the others 331 to 795 ps (mean 492 ps). The buffers
follow from that skew, not from the repair settings in
``flow/agu_merge/clock.tcl``.

The worst path after the tree (-640.9 ps in our session, -707.1 ps in the
record) runs from ``u_in/check_addr[14]`` to ``u_check/slot_held[1]``:

================================ ========
part                             delay
================================ ========
15 hold buffers after the flop   443 ps
logic, 11 cells                  441 ps
repair buffers, 9 cells          365 ps
wire                             273 ps
clock to output and setup        82 ps
================================ ========

DR8's two-beat crossing is in the RTL: ``merge_in`` sends each byte half in
two beats of 128 bits, and the port pins are ordered by byte half.

Plan
----

* Height. The check kept together placed in 9,294 um2, and the tree of
  ``merge_clock_a`` added 13%. About 10,600 um2 need 22,165 um2 of core
  less macros at 48%, which is a core of 53.46 um and a strip of 55.62 um.
* Memories. One data memory at each end with its pins facing the centre,
  and the mask register file east of the low memory, so that each byte
  half's drain and write data meet their pins between the memory and the
  centre and no east-west wire crosses a macro.
* Check fence. ``u_check``, the compare's address copies and ``u_pending``
  without the write pipe and the memory drivers stand in 8.64 um columns
  with 2.16 um channels at the centre, sized for 48% in the columns. The
  channels take the buffers that repair and the tree add later.
* Lane bands. Each lane's data, mask, slot and ready registers and its clock
  gate stand in the north rows below its own pins.
* Pins. ``lane0_req_*`` on the north edge from x = 0 to 110.08 um and
  ``lane3_req_*`` from 369.28 to 479.358 um, each byte half's data pins
  between its memory and the centre, and the port control within 20 um of
  the centre.

No RTL was changed.

Rounds
------

===== ============================================== ========== ========= ====== ==========
round floorplan                                      WNS placed TNS       util.  centre cut
===== ============================================== ========== ========= ====== ==========
d1    58.32 um, memories at the centre, fence east   -373.9 ps  -164.7 ns 44.43% 4,903 nets
d2    memories at the ends, fence at the centre      -78.7 ps   -0.1 ns   39.63% 3,228 nets
d3    55.62 um, fence at 48%, lane bands             -75.5 ps   -0.5 ns   43.47% 3,469 nets
d4    d3 with the entries in four groups             -373.0 ps  -50.0 ns  \      5,208 nets
d     d3 with its registers fenced (kept)            -96.7 ps   -3.9 ns   43.84% 3,936 nets
===== ============================================== ========== ========= ====== ==========

The centre cut counts the nets whose pins lie on both sides of the strip's
busiest vertical line. In d1 the fence east of the memories pushed the data
path west of them, and the pending logic split between the fence and the
west end (``u_pending/pred_valid_q`` at -373.9 ps). d4 forced the reductions
over the entries into the middle of the fence and was stopped after global
placement, so its figures are those of global placement. The scan swap of
the floorplan stage builds every flop again, so in d1 to d4 the fence and
the bands held only logic and clock gates. ``flow/agu_merge/floorplan.tcl``
now swaps the flops itself before it builds the groups, which fixed lane 0's
ready output (-65.9 ps in d3) and spread the check a little wider.

Results
-------

================================ ================= =================
figure                           ``merge_place_c`` this run
================================ ================= =================
outline                          479.358 x 49.68   479.358 x 55.62
cells placed                     71,659            69,412
cell area placed (um2)           10,433            9,718
utilization placed               53.97%            43.84%
WNS at SS, placed                -439.2 ps         -96.7 ps
TNS at SS, placed                -49.5 ns          -3.9 ns
hold WNS at FF, ideal clocks     0.0 ps            0.0 ps
placed nets east to west         1.256 m           1.038 m
probe overflow, 2 rounds         \                 545,076
================================ ================= =================

What is left at placement is the check of a read, inside the fence::

   u_in/check_addr[11] -> u_check/fresh_waiting[1]     -96.7
   u_in/check_addr[11] -> u_check/slot_held[0]         -85.4
   u_pending/skip_group_q[0] -> level_pick_q[49]       -57.2

Routing
-------

A global route of the placed database with two rounds and congestion
allowed, at the adjustment of 0.25 that the flow uses::

   Layer   Resource   Demand    Usage (%)   Overflow
   M2      577872     742022    128.41%     264173
   M3      794488     557653     70.19%       6367
   M4      618732     771442    124.68%     239887
   M5      618531     307119     49.65%       3863
   M6      438446     365284     83.31%      30786

The overflow lies between x = 120 and 360 um, over the fence, and is
horizontal. About 3,900 nets cross the strip's middle, mostly the pending
entries' and the check's own wiring (at x = 225 um in d3: 1,352 from
``u_pending``, 598 from ``u_check``, 913 between buffers). A core of
53.46 um holds about 3,000 horizontal tracks on M2, M4 and M6 after the
supply rails and straps, so the middle of the strip cannot route at any
adjustment. With no adjustment at all the probe still overflows by 207,709
(M2 87%, M4 87%). d3, with the same outline and its registers free, overflowed by
257,552 (M2 99%, M4 97%). ``make congestion-agu_merge`` on d2 stopped in its
fourth round::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (420, 101) usage=65535 limit=3300

A strip of 75 um, the most that the die allows, would hold about 4,100
tracks, at about 36% utilization.

Clock tree
----------

``make cts-agu_merge THREADS=4`` on this placement (25 minutes) stopped in
hold repair, and no 4_cts.odb was written::

   [INFO CTS-0101]  Average sink wire length 243.87 um
   [INFO CTS-0101]  Average sink wire length 115.63 um
     283.0 setup skew
   [INFO RSZ-0046] Found 3649 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14195 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The first figure is the tree of the 881 gate copies, the second that of the
ungated registers. Setup repair had taken the tree's -332.5 ps to
-258.5 ps, and hold stood at -100.6 ps after the 14,195 buffers (from
-180.2 ps), on ``u_in/check_addr[40]/SI``.

To see how much of this is the separate tree of the gate copies, we built
the tree once more in a folder of our own, from a copy of the stage script
that passes ``-no_insertion_delay`` to ``clock_tree_synthesis``. The gate
copies and the registers then share one tree of 3,092 sinks, and the stage
completes (33 minutes):

================================ ================= =====================
figure                           stage as it is    one tree (scratch)
================================ ================= =====================
setup skew                       283.0 ps          219.8 ps
WNS at SS after setup repair     -258.5 ps         -182.2 ps
hold endpoints before repair     3,649             3,423
hold buffers                     14,195, stopped   12,676
hold WNS at FF                   -100.6 ps         +8.3 ps
WNS at SS at the end             \                 -218.7 ps
TNS at SS at the end             \                 -44.2 ns
cells, cell area                 \                 83,546, 11,090 um2
utilization                      \                 50.04%
================================ ================= =====================

Its worst path is the read check again (``u_in/check_addr[5]`` to
``u_check/fresh_waiting[1]``), 904 ps from clock to data with no hold
buffer on it, and lane 0's gate copy clocks the address register 122 ps
after the check's register. The hold buffers still come from skew, now
between the leaves of one tree, and at 50.04% they leave no room in the
utilization band. The flow has no setting for the flag, so the stage script
needs one (a list such as ``{*}$cts_args`` on its ``clock_tree_synthesis``
line, set in each level's ``clock.tcl``).

The same two-round probe on that database, against ``merge_clock_a``'s
three rounds at 49.68 um::

   Layer   Resource   Demand    Usage (%)   Overflow
   M2      576607     915400    158.76%     400141
   M3      794488     669465     84.26%      26892
   M4      618732     839202    135.63%     282576
   M5      618531     406655     65.75%      14910
   M6      438446     382854     87.32%      37905
   Total  3046804    3213576    105.47%     762424

The 12,676 hold buffers add their wiring to the middle of the strip, which
already had no room.

Not run
-------

* The global route, detailed route, fill, extraction, GDS and views of the
  merge partition.
* The placement check (``make check-floorplan LEVEL=agu_merge DB=3_place``)
  fails on rules that predate this plan: the height of 50.0 um, the
  utilization of 45% to 51% at placement (43.8%), the memories back to back
  at the centre, and lanes 0 and 3 on the short edges. Its chain, layer,
  halo and other pin checks pass.

.. image:: merge_place_d.png

What-if: the tallest strip
--------------------------

The same floorplan scripts were run in a scratch checkout of ``9b7d719``
with ``die_height`` set to 75.06 um, about the most that the top's outline
allows (1.83 to 1), through ``make place-agu_merge THREADS=4`` and the same
two-round probe. Nothing of it was committed.

================================ ================= =================
figure                           55.62 um strip    75.06 um strip
================================ ================= =================
cell area placed (um2)           9,718             9,569
utilization placed               43.84%            30.43%
WNS at SS, placed                -96.7 ps          -2.6 ps
TNS at SS, placed                -3.9 ns           -0.008 ns
probe overflow, 2 rounds         545,076           265,290
================================ ================= =================

::

   Layer   Resource   Demand    Usage (%)   Overflow
   M2      833236     667494    80.11%      135064
   M4      866309     678624    78.34%      105981
   M6      586553     356363    60.76%       19566
   Total  4259267    2536266    59.55%      265290

Even the tallest strip halves the overflow without removing it, at 30%
utilization, so no height that the outline and the 48% target allow routes
this RTL. The pending entries' cross-entry logic has to be cut in the RTL.
