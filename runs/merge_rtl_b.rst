Drain line from a copy of the tags
==================================

The presented drain of ``agu_merge`` now takes its line from a second copy
of the pending tags (``merge_lines``), read by the candidate's entry number,
in place of a 64-way select from the tags that the same-line compare uses.
The ports are unchanged cycle for cycle, so ``doc/interface.rst`` and
``doc/ordering.rst`` are unchanged. The floorplan, pins and flow are those
of ``merge_rtl_a`` (479.358 by 55.62 um).

The copy was first read through a 64-to-1 mux (``b5d73bd``, run
``merge_rtl_b``), and is now read as an AND-OR of the decoded number
(``f964a5b``, run ``merge_rtl_b2``). The one-round probe overflow falls
from 313,090 to 182,221 and then to 103,882, which is well outside the
spread between placements of one logic. The copy costs 1,664 flops and takes the placed
utilization from 41.81% to 44.63%, and the placement ends at -6.9 ps. The
middle of the strip still needs about 12% more horizontal tracks than it
has, so it does not route yet.

Every figure of the new RTL comes from ``make synth-agu_merge`` and
``make place-agu_merge THREADS=4`` in a build folder of our own for each
run. The ``merge_rtl_a`` figures are those of its record, and its placed
database was read again for the breakdown below.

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
reads it into ``present_tag_q``. The copy differs from the old select only
while no candidate is held, and the presented line is used only with a
drain grant, so no port sees a difference. The tags of the compare now
feed nothing but the compare.

Written as an indexed part select, the copy's logic besides its flops and
clock gates synthesized to 3,331 cells. Written as an OR of each line ANDed
with a compare of the number, it takes 1,776, and the whole partition is
1,413 cells smaller.

Synthesis with the units kept as modules, read back with ``yosys stat``
(cells and flops):

=================== ================ ================ ================
unit                ``merge_rtl_a``  ``merge_rtl_b``  ``merge_rtl_b2``
=================== ================ ================ ================
``u_pending``       19,614 / 4,124   18,639 / 4,124   18,639 / 4,124
``u_lines``         \                5,059 / 1,664    3,504 / 1,664
``u_check``         14,426 / 1,128   14,426 / 1,128   14,426 / 1,128
``u_in``            5,265 / 2,458    5,265 / 2,458    5,265 / 2,458
whole partition     51,990 / 10,594  55,947 / 12,258  54,534 / 12,258
cell area           7,346.8 um2      8,000.3 um2      7,922.6 um2
=================== ================ ================ ================

The copy costs 1,664 flops and 64 clock gates (485 um2 of flops), against
975 cells of the select that it replaces.

Verification
------------

Both forms of the read were checked the same way. The build folders are
named for the runs (``so_merge_rtl2`` and ``so_merge_rtl2b`` and so on).

* ``make merge-compare`` with six seeds of 1,000,000 cycles (1 to 6)
  passes against the RTL of ``3091ec4``. The runs reach all 64 entries in
  use, with 13 to 29 resets in mid-traffic.
* The comparison sees the copy. With each line written into the register
  of its neighbour (``e ^ 1`` in the write enable of ``merge_rtl_b``), or
  read from it (``r ^ 1`` in the read of ``merge_rtl_b2``), seed 1 fails
  at cycle 20 (``sp3 addr new 3220736 old 322073f``). ``make
  merge-compare-bad`` still fails as it must.
* ``signoff run signoff/agu_merge.toml --only lock,design,bench,coverage,mutants``
  passes. In each run two of the drawn mutants sit in ``merge_lines``,
  and both are caught.
  The mutants read 28 of 30 and 18 of 20 on ``merge_rtl_b``, where the
  reset override of entry 48's tag clock gate was proved equivalent, and
  28 of 30 and 17 of 20 on ``merge_rtl_b2``, where it was not and survived
  as on ``merge_rtl_a``. The other survivors are the blocker test of one
  entry, the written flag of entry 18, the held age of entry 46 and the
  reset of ``apply_valid_q``, as in ``runs/merge_mutants.rst``.
* ``signoff run`` with ``--only lock,design,bench`` passes on
  ``signoff/agu_top.toml`` and on ``signoff/agu_lane.toml``.
* ``make reset-xcheck`` passes with 513 clock gates open in reset, and
  ``make read-latency`` gives 6 and 6 cycles. ``make bench-bypass-bad``
  still fails the ordering run without the write bypass.
* The early sign-off of each synthesized netlist (``signoff run
  signoff/agu_merge.toml --early``) passes its lock, exceptions, constrained
  and sdc checks, with 31,064 timed endpoints (27,608 on ``merge_rtl_a``).

Placement and probe
-------------------

The probe is the one-round global route of ``merge_rtl_a``
(``flow/agu_top/review_route.tcl`` with ``REVIEW=dr8`` and
``ROUTE_ITERATIONS=1``), in a folder of its own for each run
(``merge_rtl_b_r1`` and ``merge_rtl_b2_r1``).

==================================== ================== ================== ==================
figure                               ``merge_rtl_a``    ``merge_rtl_b``    ``merge_rtl_b2``
==================================== ================== ================== ==================
cells after synthesis                51,990             55,947             54,534
flops after synthesis                10,594             12,258             12,258
check fence                          300 um, 28 columns 343 um, 32 columns 333 um, 31 columns
cells placed                         65,492             69,421             67,138
cell area placed (um2)               9,266              10,056             9,892
utilization placed                   41.81%             45.37%             44.63%
WNS at SS, placed                    -5.4 ps            -21.9 ps           -6.9 ps
TNS at SS, placed                    -0.035 ns          -0.132 ns          -0.047 ns
placed nets east to west             0.881 m            0.838 m            0.782 m
busiest line                         x = 305 um         x = 295 um         x = 170 um
nets across it                       3,155              2,958              2,550
tag nets across it                   477                56                 52
compare address nets across it       379                224                236
mean nets across x = 115 to 340 um   2,767              2,432              2,250
lines of those at 2,691 nets or more 35 of 46           8 of 46            0 of 46
probe overflow, 1 round              313,090            182,221            103,882
M2 and M4 usage, 1 round             105.8%, 104.3%     100.2%, 98.0%      90.8%, 92.3%
==================================== ================== ================== ==================

The probe of ``merge_rtl_b2`` after one round::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              569204        516824           90.80%            17 /  1 / 54514
   M3              794488        483326           60.83%             2 / 10 / 787
   M4              618732        571261           92.33%             9 /  1 / 38065
   M5              618531        264696           42.79%             1 /  5 / 516
   M6              438446        346318           78.99%             6 /  1 / 10000
   Total          3039401       2182425           71.80%            35 / 18 / 103882

Four placements of the RTL of ``merge_rtl_a`` and of ``9626f2f`` gave
one-round overflows from 272,697 to 326,617. Both new figures lie well
below the lowest of them (33% and 62%), so the gain of the copy is well
outside that spread. The busiest line of ``merge_rtl_b`` moved by only 6%,
which is inside it, but the mean over the middle of the strip fell by 12%
and 19%. The two forms of the read differ by 43% in overflow. That is
more than the spread seen so far, but we have only one placement of each,
so we do not put it down to the form alone.

What is left at placement of ``merge_rtl_b2``::

   u_pending/candidate_entry[0] -> u_pending/candidate_group_q[1]    -6.9
   u_in/check_addr[17] -> u_in/req_ready[0]                          -5.9
   u_pending/entry_valid[3] -> u_pending/level_pick_q[7]             -5.8

``candidate_entry`` is the presented entry (``present_entry_q``). None of
the three paths passes through the copy. On ``merge_rtl_b`` the mux of the
copy was 3.0 ps short (``candidate_entry_q`` to ``candidate_addr``) and
the worst path ran from ``apply_target`` to ``free_entry_q`` at -21.9 ps.

.. image:: merge_rtl_b2_congestion.png

The congested tiles of the ``merge_rtl_b2`` probe
(``scripts/density_picture.py`` on its ``congestion.csv``) lie from
x = 95 to 351 um (5% to 95% of 10,689 tiles, against 12,504 tiles from 114
to 337 um on ``merge_rtl_a``). They are lighter again and follow the
fence's columns, and the darkest lie near x = 150 to 200 um and 280 to
300 um. On ``merge_rtl_b`` they lay from x = 119 to 353 um (10,629 tiles)
and were densest from 250 to 340 um:

.. image:: merge_rtl_b_congestion.png

Where the crossings are now
---------------------------

The tags no longer cross. On ``merge_rtl_b`` their entries are more
compact (26 bits over 36 um, median) and spread over the whole fence, but
still stand in no order of their numbers. The same forward reading on both
new runs, at the busiest line and at the other peak of ``merge_rtl_b``:

=============================================== ============ ============ ==============
registers the crossing nets lead to             b, x = 190   b, x = 295   b2, x = 170
=============================================== ============ ============ ==============
drain choice, step 1 (``level_pick_q``)         78           594          259
write pipe data (``pipe_data_q``)               382          431          414
compare results (seven registers of the check)  717          569          532
scan chains, before the clock stage reorders    138          149          115
presented line (``present_tag_q``)              104          55           0
=============================================== ============ ============ ==============

The busiest line of ``merge_rtl_b`` is where the trees of step 1 meet. On
``merge_rtl_b2`` the write data leads, and the copy with its select lies
wholly on one side of the busiest line.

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

Not yet. After one round of the ``merge_rtl_b2`` probe the horizontal
layers carry 88.2% of their capacity over the whole strip (1,434,403 of
1,626,382). The 102,579 of horizontal overflow lies over the 256 um of
congested tiles, which hold about 870,300 of the horizontal resources, so
the overflow is 12% of the capacity there. The middle still needs about
12% more horizontal tracks, or about 11% less horizontal wiring, before any
margin for the detailed route. On ``merge_rtl_b`` the same figures were
94.3% and 23%.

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
