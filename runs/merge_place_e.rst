Merge strip at 58.32 um
=======================

The merge partition of ``f964a5b`` placed again on a strip ten rows taller,
479.358 by 58.32 um, with nothing else changed in its floorplan. It places
at -6.4 ps and 42.05%. The busiest vertical line now carries 2,512 nets
against 3,164 horizontal tracks, where ``merge_rtl_b2`` carried 2,550
against 3,017. A placement that held the pending entries in the order of
their numbers was tried first and made the middle busier, so it was not
kept.

Every figure comes from ``make place-agu_merge THREADS=4`` and ``make
crossings`` in a build folder of our own. The ``merge_rtl_b2`` figures are
those of ``runs/merge_rtl_b.rst``.

Height
------

Review finding R3-1 found the strip sized without the copy of the tags. We
raise it by the cells that the clock stage adds:

* ``merge_rtl_b2`` placed 9,892 um2 of cells and taps on 22,165 um2 of core
  less macros (44.63%).
* The clock stage that built one tree for the gate copies and the registers
  on ``merge_place_d`` took the strip from 43.84% to 50.04%, which is 14%
  more area (``runs/merge_place_d.rst``). The same growth gives about
  50.9% on the strip of 55.62 um.
* 48% then needs about 23,450 um2 of core less macros. The core is
  477.198 um wide, so the core must grow by about 2.7 um, which is ten rows
  of 0.27 um.

The die is therefore 58.32 um tall, with a core of 56.16 um in 208 rows
(``ddde99c``), and ``scripts/check_floorplan.tcl`` now checks that height.
The ten rows add
147 horizontal tracks (M2 60, M4 56, M6 31) at every vertical line, about
5%. The rows of the fence at its south and north edges stay as they were,
so the check fence is ten rows taller and needs 30 columns instead of 31.
The figure after the tree is in ``runs/merge_route_a.rst``.

Entries in the order of their numbers
-------------------------------------

``runs/merge_rtl_b.rst`` named this as the next step. In a scratch copy of
the floorplan, not committed, each entry's own registers (its tag,
predecessor, group, blocker, age and state bits, its tag clock gate, and its
bits of ``apply_hits``, ``apply_target`` and ``mark_entries``, 58 cells an
entry and 3,712 in all) were placed FIRM in one 64th of the fence's columns,
entry 0 at the west end, and released after global placement. The logic
then followed them.

================================= ===================== =====================
figure                            entries held in order entries free
================================= ===================== =====================
WNS at SS after global placement  -185.2 ps             -56.7 ps
placed nets east to west, repair  0.770 m               0.698 m
busiest line, repair              x = 190 um, 2,609     x = 240 um, 2,415
mean nets across x = 115 to 340   2,309                 2,084
WNS at SS after timing repair     -86.9 ps, 72 paths    -6.4 ps
================================= ===================== =====================

The crossings of both are counted on the database after design repair
(``3_2_repair``), before timing repair adds its buffers. With the entries
held, more nets cross the middle, not fewer. The wiring that crosses is
not the 64-way trees but the broadcasts that reach every entry: the lane
compare addresses (243 nets from ``u_in/check_addr`` at the busiest line),
the apply address (83) and the top level's key, which now have to reach
entries spread evenly over the whole fence. The drain choice's path from
every entry through the level trees and back to ``level_pick_q`` spans the
fence twice, which is where the 72 failing paths end::

   final | ... |  -86.889 |    -1283.8 |    -3767.0 |     72 | u_pending/level_pick_q\[4\]$_SDFF_PN0_/D

The registers were placed before the taps, and tapcell then cut the rows
under the memories only in part (278 rows from 198 at 55.62 um, against 311
without them) and left 104 endcaps inside the memories. Detailed placement
finished its timing repair and then stopped on its check (``DPL-0033``), so
the what-if's timing is the repair's last line and its crossings are
counted on its repair database.

Placement
---------

============================== ================= ===================
figure                         ``merge_rtl_b2``  this run
============================== ================= ===================
outline                        479.358 x 55.62   479.358 x 58.32
check fence                    333 um, 31 columns 322 um, 30 columns
cells placed                   67,138            66,925
cell area placed (um2)         9,892             9,863
utilization placed             44.63%            42.05%
WNS at SS, placed              -6.9 ps           -6.4 ps
TNS at SS, placed              -0.047 ns         -0.025 ns
placed nets east to west       0.782 m           0.734 m
busiest line                   x = 170 um, 2,550 x = 195 um, 2,512
horizontal tracks there        3,017             3,164
mean nets across x = 115-340   2,250             2,196
============================== ================= ===================

What is left at placement::

   u_pending/candidate_entry[1] -> u_pending/pred_valid_q[0]        -6.4
   u_pending/candidate_entry[1] -> u_pending/candidate_group_q[0]   -4.3
   u_pending/candidate_entry[1] -> u_pending/pred_valid_q[12]       -2.9

At the busiest line the largest sources are the lane write data
(``u_in/data_q``, 214 nets), the compare addresses (178), the lane masks
(140) and lane 1's request data port (134).

Runtimes: floorplan 119 s, global placement 448 s, design repair 86 s,
detailed placement and timing repair 268 s.

Not run
-------

* The one-round global-route probe of ``merge_rtl_b2`` on this placement.
  The flow's own global route was run instead (``runs/merge_route_a.rst``).
* The what-if with the entries held in order was not taken past placement.
