Drain line from a copy of the tags
==================================

The presented drain of ``agu_merge`` now takes its line from a second copy
of the pending tags (``merge_lines``), read by the candidate's entry number,
in place of a 64-way select from the tags that the same-line compare uses.
The ports are unchanged cycle for cycle, so ``doc/interface.rst`` and
``doc/ordering.rst`` are unchanged. The floorplan, pins and flow are those
of ``merge_rtl_a`` (479.358 by 55.62 um). The one-round probe overflow falls
from 313,090 to 182,221, which is well outside the spread between placements
of one logic. The copy costs 1,664 flops and takes the placed utilization
from 41.81% to 45.37%, and the placement ends at -21.9 ps. The middle of
the strip still needs about 23% more horizontal tracks than it has, so it
does not route yet.

Every figure of the new RTL comes from ``make synth-agu_merge`` and
``make place-agu_merge THREADS=4`` in a build folder of our own (run
``merge_rtl_b``). The ``merge_rtl_a`` figures are those of its record,
and its placed database was read again for the breakdown below.

Why the tags crossed
--------------------

``make crossings`` names the register behind each crossing net. To see
what the nets are for, we also followed every net across the busiest line
forward, through the logic, to the registers that it reaches, and shared
it out evenly among them. That reading was a scratch script and is not kept
in the repository. On ``merge_rtl_a`` it gave, for the registers that the
most crossing nets lead to:

=============================================== ============ ============
registers the crossing nets lead to             x = 180 um   x = 305 um
=============================================== ============ ============
presented line (``present_tag_q``)              75           459
write pipe data (``pipe_data_q``)               398          450
scan chains, before the clock stage reorders    225          259
compare results (seven registers of the check)  641          842
drain choice, step 1 (``level_pick_q``)         495          33
=============================================== ============ ============

The select of the presented line had 26 trees of 64 leaves, one for each
bit, and every tag bit fed one leaf besides its four compares. The tree of
a bit joins the same bit of all 64 entries, while the compare of an entry
joins all 26 bits of that entry, so the two pulled each tag in different
directions. The 26 bits of one entry spread over 62 um (median) of the
300 um fence, the entries stood in no order of their numbers, and the
select trees met at x = 305 um. Of the 460 tag bits whose wiring crossed
that line, 273 crossed it only to reach the select.

Other 64-way trees behave alike. The drain choice of step 1 meets at
x = 180 um with about 500 nets, from its eight trees of class and age
bucket and the key that goes back to every entry. The compare results
(``apply_hits``, ``apply_target``, ``apply_newest``, ``mark_entries``,
the slots' waits and holds, and ``fresh_waiting``) are spread over the
whole fence.

Change
------

``merge_lines`` keeps a line register for each entry, written with the
tags when an entry is claimed (``apply_valid_q``, ``apply_free_q`` and
``apply_addr``) and gated by its own clock gate. The candidate's number
reads it through a 64-to-1 mux into ``present_tag_q``. The copy differs
from the old select only while no candidate is held, and the presented
line is used only with a drain grant, so no port sees a difference. The
tags of the compare now feed nothing but the compare.

Synthesis with the units kept as modules, read back with ``yosys stat``
(cells and flops):

=================== ================ ================
unit                ``merge_rtl_a``  ``merge_rtl_b``
=================== ================ ================
``u_pending``       19,614 / 4,124   18,639 / 4,124
``u_lines``         \                5,059 / 1,664
``u_check``         14,426 / 1,128   14,426 / 1,128
``u_in``            5,265 / 2,458    5,265 / 2,458
whole partition     51,990 / 10,594  55,947 / 12,258
cell area           7,346.8 um2      8,000.3 um2
=================== ================ ================

The copy costs 1,664 flops and 64 clock gates, and the mux about 3,200
cells, against 975 cells of the select that it replaces.

Verification
------------

* ``make merge-compare`` with six seeds of 1,000,000 cycles (1 to 6)
  passes against the RTL of ``3091ec4``. The runs reach all 64 entries in
  use, with 13 to 29 resets in mid-traffic.
* The comparison sees the copy. With each line written into the register
  of its neighbour (``e ^ 1`` in the write enable), seed 1 fails at cycle
  20 (``sp3 addr new 3220736 old 322073f``). ``make merge-compare-bad``
  still fails as it must.
* ``signoff run signoff/agu_merge.toml --only lock,design,bench,coverage,mutants``
  (``build/so_merge_rtl2``) passes. The mutants read 28 of 30 and 18 of
  20 (93.3% and 90%). Two of the new draw sit in ``merge_lines`` and are
  caught. The reset override of entry 48's tag clock gate is now proved
  equivalent. The four survivors are the blocker test of one entry, the
  written flag of entry 18, the held age of entry 46 and the reset of
  ``apply_valid_q``, as in ``runs/merge_mutants.rst``.
* ``signoff run`` with ``--only lock,design,bench`` passes on
  ``signoff/agu_top.toml`` (``build/so_top_rtl2``) and on
  ``signoff/agu_lane.toml`` (``build/so_lane_rtl2``).
* ``make reset-xcheck`` passes with 513 clock gates open in reset, and
  ``make read-latency`` gives 6 and 6 cycles. ``make bench-bypass-bad``
  still fails the ordering run without the write bypass.
* The early sign-off of the synthesized netlist (``signoff run
  signoff/agu_merge.toml --early``, ``build/so_early_rtl2``) passes its
  lock, exceptions, constrained and sdc checks, with 31,064 timed endpoints
  (27,608 on ``merge_rtl_a``).

Placement and probe
-------------------

The probe is the one-round global route of ``merge_rtl_a``
(``flow/agu_top/review_route.tcl`` with ``REVIEW=dr8`` and
``ROUTE_ITERATIONS=1``), in its own folder ``merge_rtl_b_r1``.

====================================== ================== ==================
figure                                 ``merge_rtl_a``    ``merge_rtl_b``
====================================== ================== ==================
cells after synthesis                  51,990             55,947
flops after synthesis                  10,594             12,258
check fence                            300 um, 28 columns 343 um, 32 columns
cells placed                           65,492             69,421
cell area placed (um2)                 9,266              10,056
utilization placed                     41.81%             45.37%
WNS at SS, placed                      -5.4 ps            -21.9 ps
TNS at SS, placed                      -0.035 ns          -0.132 ns
placed nets east to west               0.881 m            0.838 m
busiest line                           x = 305 um         x = 295 um
nets across it                         3,155              2,958
tag nets across it                     477                56
compare address nets across it         379                224
mean nets across x = 115 to 340 um     2,767              2,432
lines of those at 2,691 nets or more   35 of 46           8 of 46
probe overflow, 1 round                313,090            182,221
M2 and M4 usage, 1 round               105.8%, 104.3%     100.2%, 98.0%
====================================== ================== ==================

The probe of ``merge_rtl_b`` after one round::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              570029        571105          100.19%            13 /  1 / 98493
   M3              794488        471539           59.35%             1 /  6 / 733
   M4              618732        606626           98.04%            10 /  1 / 67163
   M5              618531        232876           37.65%             2 /  6 / 552
   M6              438446        356935           81.41%             6 /  1 / 15280
   Total          3040226       2239081           73.65%            32 / 15 / 182221

Four placements of the RTL of ``merge_rtl_a`` and of ``9626f2f`` gave
one-round overflows from 272,697 to 326,617. The new figure lies 33% below
the lowest of them, so the gain is well outside that spread. The busiest
line alone moved by 6%, which is inside it. The mean over the middle of
the strip fell by 12%, and the plateau at or above 2,691 nets shrank from
160 um to 35 um.

What is left at placement::

   u_check/apply_target[41] -> u_pending/free_entry_q[2]            -21.9
   u_in/check_addr[25] -> u_check/fresh_waiting[3]                  -15.9
   u_pending/candidate_entry_q[2] -> u_pending/candidate_addr[1]     -3.0

The first two paths do not pass through the change. The third is the read
of the copy, 3.0 ps short at placement.

.. image:: merge_rtl_b_congestion.png

The congested tiles of the probe (``scripts/density_picture.py`` on its
``congestion.csv``) now lie from x = 119 to 353 um (5% to 95% of 10,629
tiles, against 12,504 tiles from 114 to 337 um). They are lighter
throughout and densest from x = 250 to 340 um. Almost nothing lies over
the memories or at the ends.

Where the crossings are now
---------------------------

The tags no longer cross. Their entries are more compact (26 bits over
36 um, median) and spread over the whole fence, but still stand in no
order of their numbers. The same forward reading on ``merge_rtl_b``:

=============================================== ============ ============
registers the crossing nets lead to             x = 190 um   x = 295 um
=============================================== ============ ============
drain choice, step 1 (``level_pick_q``)         78           594
write pipe data (``pipe_data_q``)               382          431
compare results (seven registers of the check)  717          569
scan chains, before the clock stage reorders    138          149
presented line (``present_tag_q``)              104          55
=============================================== ============ ============

The busiest line is now where the trees of step 1 meet.

Step 1 as a module of its own
-----------------------------

We tried, in a scratch copy and not committed, to move the reduction of
step 1 into a module of its own (``merge_level``, run
``merge_rtl_b_level``). Its ports take four signals from each entry
(drainable, class and the two bits of the age bucket) in place of the eight
decoded leaves, and its output is the 3-bit key. The ports stayed
cycle-exact over one seed of 300,000 cycles, and synthesis gave 54,948
cells (999 fewer) at 7,888.0 um2.

Global placement did not finish. After its second timing-driven repair
(worst slack -288 ps, and 471 um2 or 11.9% of cell area added, against
-49 ps and 10.0% on ``merge_rtl_b``) the cells outside the regions never
spread again::

      5470 |   0.9804 |  1.547082e+07 |   -0.38% |  2.02e+31 |

We stopped it at iteration 5,470. The cause is the module boundary. With
ideal wires the synthesized netlist reaches ``level_pick_q`` with 110.6 ps
of slack, against 334.8 ps on ``merge_rtl_b``, because the decode of the
key can no longer be merged into the eligibility logic of each entry. We
did not chase this with placer settings, so the change gives no routing
figure.

Does the strip route
--------------------

Not yet. After one round the horizontal layers carry 94.3% of their
capacity over the whole strip (1,534,666 of 1,627,207). The 180,936 of
horizontal overflow lies over the 234 um of congested tiles, which hold
about 794,300 of the horizontal resources, so the overflow is 23% of the
capacity there. The middle still needs about 23% more horizontal tracks, or
about 19% less horizontal wiring, before any margin for the detailed route.

What we would do next:

* Place the entries in the order of their numbers. Every 64-way tree that
  is left (the step-1 keys, the newest-entry encoders, the hit flags, the
  free and pick priorities) is built in that order, and on randomly placed
  entries its cells gather at the middle of the fence. This is a change to
  the floorplan. The logic cells of an entry carry no entry number in their
  names after synthesis, so it needs regions for the registers alone, or
  names kept through synthesis.
* Reorder the scan chains before the probe. The chains are stitched after
  the first placement pass and reordered only at the clock stage, so about
  150 nets at the busiest line belong to chains that no longer follow the
  placement.
* The write data (about 430 nets) has a floor of about 256 wires at a line
  inside a lane band, since half of each beat must reach the memory at the
  far end. Moving its mux terms into the lane bands gained nothing before
  (``merge_rtl_a_beat``).

Not run
-------

* The clock tree, the routes and sign-off of the new placement, and a
  two-round probe.
* ``make test`` as a whole. Of its steps, the lane's flow through global
  placement, the synthesis and early sign-off of the top, the scan and
  floorplan bad cases, and the coverage and mutants of the lane and the top
  were not run, since this change touches neither the lane nor the top.
