Merge entries and check restructured
====================================

The pending entries, the same-line check and the input registers of
``agu_merge`` were rewritten to cut logic and the wiring that runs along
the strip. The behaviour at the partition's ports is unchanged cycle for
cycle, so ``doc/interface.rst`` is unchanged. The floorplan, pins and flow
are those of ``merge_place_d`` (479.358 by 55.62 um). The strip now
places at -5.3 ps, and the overflow of its global-route probe falls from
545,076 to 312,805, but the middle of the strip still does not route.

Every figure below comes from ``make synth-agu_merge`` and
``make place-agu_merge THREADS=4`` in a build folder of our own, on the RTL
of ``9626f2f`` (run ``merge_rtl_a``), unless the row names another run.
The baseline is the RTL of ``3091ec4``, built the same way from a
``git archive`` of that commit. Its placement repeats ``merge_place_d``
exactly (69,412 cells, 43.84%, -96.7 ps, -3.887 ns).

What crossed the middle
-----------------------

``scripts/crossings.tcl`` (``make crossings LEVEL=agu_merge DB=3_place``)
counts the nets whose pins lie on both sides of each vertical line across
the placed strip, every 5 um, and follows each net back through buffers and
inverters to the cell that drives it. On the baseline the busiest line is
x = 275 um::

   east-west wiring 1.039 m, north-south 0.279 m, over 70144 nets
   busiest line x = 275.0 um: 3933 nets, 3017 horizontal tracks (M2 1188, M4 1114, M6 715)

=========================================== ======== =========
source of the crossing net                  3091ec4  this RTL
=========================================== ======== =========
lane write data registers (``data_q``)      654      211
pending tags (``entry_tag``)                443      385
compare address copies (``check_addr``)     223      351
candidate one-hot (register and decode)     195      0
lane request data ports                     105      112
lane masks (``in_mask``)                    95       134
all of ``u_pending``                        1,644    1,631
all of ``u_in``                             1,303    924
all of ``u_check``                          588      305
=========================================== ======== =========

The right column is counted at the busiest line of the new placement
(x = 185 um, 3,219 nets). The write data crossed because ``merge_in``
muxed all four lanes into one beat, so the data of lanes 0 and 1 ran to the
middle and back. The check's one-hot copies of the candidate ran along all
64 entries.

Synthesis with the units kept as modules, read back with ``yosys stat``:

=================== ================ ================
unit                3091ec4          this RTL
=================== ================ ================
``u_pending``       21,120 / 4,319   19,614 / 4,124
``u_check``         14,665 / 1,122   14,554 / 1,128
``u_in``            5,296 / 2,458    5,892 / 2,770
``u_arb0``          2,987 / 721      2,962 / 721
whole partition     53,596 / 10,783  52,676 / 10,906
=================== ================ ================

Each entry gives cells and flops. The compare of four addresses with
64 tags stays single-cycle and holds 7,032 of the check's cells as XNOR2.

Changes
-------

``2f0b3d4`` and ``31415b2`` (the second takes back two shared compares of
the first):

* The claimed, candidate and presented entries are kept as 6-bit numbers
  and decoded beside each entry, in place of three 64-bit one-hot
  registers (192 flops).
* The check registers the newest hit entry of an admitted write's line,
  which it already encodes for the read slots. That number is the merge
  target and the new entry's predecessor, so the two 64-bit encoders of
  the apply cycle are gone, and so is the reduction that tested whether
  the candidate had been merged into.
* An entry is picked by comparing its class and age bucket with the top
  level's 3-bit key, not through an eight-way select per entry.
* The credit and skip filter of each bank group is one register
  (``group_ok_q``), so the skip group is no longer compared in every entry.
* A read checked while its line's newest entry is granted its drain is
  found by comparing its address with the drain's line, beside the check,
  in place of four 64-wide reductions with the presented entry.

``9626f2f`` adds two changes to ``merge_in``:

* Each lane's address is registered four times for the compare, one copy
  for each group of 16 entries (312 flops more), so that a copy can sit
  among its own entries.
* The write beat is muxed separately for lanes 0 and 1 and for lanes 2
  and 3, and the two halves are joined in ``agu_merge`` outside the units.
  The lane data then meets the write pipe from its own side of the strip,
  which took the crossing write data from 654 nets to 211.

Verification
------------

* ``make merge-compare`` builds ``tests/merge_compare_tb.sv`` with this RTL
  and with the RTL of ``3091ec4`` read from git at run time, its modules
  renamed. Both get the same random traffic on all four lanes, with phases
  that change the line pool, write share, lane load and credit rate, and
  resets in mid-traffic. Every output is compared in every cycle, valid or
  not. Four seeds of 1,000,000 cycles pass. They reach all 64 entries in
  use, held reads, predecessor links, blocker bits, expiry, merges, reads
  checked against the granted drain and against the applied write, and
  skipped groups, as the run's counts show.
* ``make merge-compare-bad`` drops ``drain_newest`` from the drained-line
  test in a copy of ``merge_check.v``, one line, and the comparison fails
  at cycle 33,852. Three more one-line copies of ``merge_pending.v``, run
  by hand, failed too: without the skip term of ``group_ok_q`` at cycle
  27,868, without ``apply_merge`` in ``candidate_written`` at cycle 20, and
  with ``level_top[1]`` left out of ``top_key[0]`` at cycle 303,347.
* ``signoff run signoff/agu_merge.toml --only lock,design,bench,coverage,mutants``
  passes. The bench passes all its runs, coverage is 100% of 301 lines
  and 103 branches, and the mutants are given below. The bench also
  passes at the top and at the lane (``signoff run`` with
  ``--only lock,design,bench`` on ``signoff/agu_top.toml`` and
  ``signoff/agu_lane.toml``).
* ``make bench-bypass-bad`` still fails the ordering run without the write
  bypass (trial 4), and ``make reset-xcheck``, ``reset-xcheck-credit-bad``,
  ``read-latency`` (6 and 6 cycles) and ``clock-gate-assert`` pass.
* The early sign-off of the synthesized netlist (``signoff run
  signoff/agu_merge.toml --early``) passes its lock, exceptions,
  constrained and sdc checks, with 28,232 timed endpoints.

Mutants. The new RTL moved the draw. Its first check caught 27 of 30 and
15 of 20, which meets both bars, but three survivors changed port
behaviour that the bench did not look at. Each was written by hand into a
copy of ``merge_pending.v`` and run against the changed bench first.

* Entry 46 freed when it is presented but not granted (all modules). A new
  case, ``drain_beside_reads``, writes a line into entry 46 while lane 0
  reads 48 lines of its bank group. The drain must wait for the reads and
  leave exactly once. With the mutant the line never drained.
* A merge that sets the age of entry 44 to 3, or that of entry 11 to 9
  (control). The drain probe with its exact 17-cycle count now runs at
  every entry from 0 to 46, not only at 0 to 2, 24, 27, 29 to 40 and 46.
  The two entries drained 2 and 6 cycles early.

The credits run, which holds these cases, grows from about 12,700 to
about 17,000 cycles. The check then reads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 729 s
   93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The survivors left change nothing at a port, or are those of
``runs/merge_mutants.rst``:

* The blocker test of one entry, and the written flag of entry 18, as in
  that record.
* The age of entry 41 held at 14 instead of 15 once it has saturated. Both
  values are in the oldest bucket and both make the entry eligible.
* The reset value of the age, which a free entry never reads, and the
  reset of ``apply_valid_q``, as in that record.

Placement and probe
-------------------

The probe is the design-review global route (``make review-dr8``,
``flow/agu_top/review_route.tcl``) held to two rounds, at the adjustment of
0.25 that the flow uses, on each placed database in its own folder. The
baseline's figures after placement repeat ``merge_place_d``, so its probe
is quoted from that record.

================================ ================= =================
figure                           ``merge_place_d`` ``merge_rtl_a``
================================ ================= =================
cells after synthesis            53,596            52,676
flops after synthesis            10,783            10,906
cells placed                     69,412            66,088
cell area placed (um2)           9,718             9,358
utilization placed               43.84%            42.22%
WNS at SS, placed                -96.7 ps          -5.3 ps
TNS at SS, placed                -3.9 ns           -0.037 ns
hold WNS at FF, ideal clocks     0.0 ps            0.0 ps
placed nets east to west         1.039 m           0.893 m
busiest line                     x = 275 um        x = 185 um
nets across it                   3,933             3,219
horizontal tracks at it          3,017             3,017
probe overflow, 2 rounds         545,076           312,805
================================ ================= =================

What is left at placement is the drain choice inside the fence::

   u_pending/group_ok_q[0] -> u_pending/level_pick_q[34]            -5.3
   u_pending/candidate_valid_q -> u_pending/candidate_first_q       -4.9
   u_check/apply_target[5] -> u_pending/free_entry_q[4]             -3.2

The probe of ``merge_rtl_a``::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              578261        623500          107.82%            15 /  1 / 158383
   M3              794488        518703           65.29%             1 /  5 / 1098
   M4              618732        651035          105.22%            12 /  1 / 128826
   M5              618531        258451           41.78%             1 /  5 / 777
   M6              438446        347576           79.27%             6 /  0 / 23721
   Total          3048458       2399265           78.70%            35 / 12 / 312805

.. image:: merge_rtl_a_congestion.png

The picture (``scripts/density_picture.py`` on the probe's
``congestion.csv``) shows the congested tiles in red. They fill the whole
height of the strip over the check fence, from x = 122 to 350 um (5% to
95% of the 10,853 tiles that the router lists), and almost nothing lies
over the memories or at the ends. The overflow is horizontal, on M2 and M4.

Write beat terms in the lane bands
----------------------------------

An uncommitted floorplan change moved the cells of ``u_in`` that read the
data and mask registers of one lane only into that lane's band. Its
comment quoted 1.038 m to 0.892 m of east-west wiring, with no record
behind it. We measured it on the same RTL, with and without:

================================ ================= ====================
figure                           ``merge_rtl_a``   ``merge_rtl_a_beat``
================================ ================= ====================
cells in each lane band          584               904
WNS at SS, placed                -5.3 ps           -5.6 ps
placed nets east to west         0.893 m           0.897 m
nets across the busiest line     3,219 (185 um)    3,165 (195 um)
lane write data among them       211               212
probe overflow, 2 rounds         312,805           300,699
================================ ================= ====================

The quoted drop in wiring came from the RTL, not from the bands. The terms
left the crossing write data where it was, which is what they were meant
to move, and took 4% off the overflow. The change was not committed.

Does the strip route
--------------------

No. Over the whole strip the horizontal layers carry 99.2% of their
capacity after two rounds (1,622,111 of 1,635,439), although the ends are
nearly free of congestion. The 310,930 of horizontal overflow lies in the
228 um over the fence, which holds about 778,000 of the horizontal
resources, so the overflow alone is 40% of the capacity there. The middle
therefore needs at least 40% more horizontal tracks, or at least 29% less
horizontal wiring over the fence, before any margin for the detailed
route. The crossing count says the same from the placement: from x = 155
to 310 um at least 2,768 nets cross every line, 92% to 107% of the 3,017
tracks, before any local wiring.

A strip of 75.06 um, the tallest that the outline allows, was tried on
this RTL in a scratch copy with only ``die_height`` changed
(``merge_rtl_a_h75``). The regions of the fence and the lane bands
placed, but the cells outside them never spread, and global placement
stopped::

      3250 |   0.9981 |  8.406661e+06 |   -0.05% |  1.51e+32 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

We did not chase this what-if with placer settings, so it gives no
routing figure. On the RTL of ``9b7d719`` the same strip placed at 30.43%
and still overflowed by 265,290 at the centre (``merge_place_h75`` in
``runs/runs.csv``).

What we would do next:

* An RTL change is needed, and it has to cut the wiring along the fence.
  The largest flows left are the pending tags (385 nets at the busiest
  line) and the compare's address copies (351). Every tag goes to four
  compares and to the candidate's tag gather, and every address copy goes
  to 16 entries, so both run along the entries wherever they are placed.
  Taking the drain's line from a memory read instead of a 64-way gather
  of the tags is the first candidate to measure. The four address copies
  added crossings (223 to 351), so their worth should be measured apart.
* A taller strip alone does not close it. 40% more tracks need a core of
  about 75 um and a strip of about 77 um, more than the 75.06 um that the
  outline allows, at about 30% utilization against the specification's
  48%. The strip already reads 42.22% placed.
* Pin order does not touch the flows above, which are internal to the
  fence. Lane 1's request data ports (112 crossing nets) are the only pin
  flow in the table.

Not run
-------

* The clock tree, global and detailed route, and sign-off of the new
  placement.
* ``make test`` as a whole. Of its steps, the lane's flow through global
  placement with its floorplan check, the synthesis and early sign-off of
  the top, the scan and floorplan bad cases and the function checks of the
  top beyond its bench were not run, since this work changes neither the
  lane's RTL nor the top's.
* ``make check-floorplan`` on the merge partition, whose rules predate the
  present strip (``runs/merge_place_d.rst``).
* A probe of the baseline placement, which is the one of
  ``merge_place_d``.
