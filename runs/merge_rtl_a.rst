Merge entries and check restructured
====================================

The pending entries, the same-line check and the input registers of
``agu_merge`` were rewritten to cut logic and the wiring that runs along
the strip. The behaviour at the partition's ports is unchanged cycle for
cycle, so ``doc/interface.rst`` is unchanged. The floorplan, pins and flow
are those of ``merge_place_d`` (479.358 by 55.62 um). The strip now
places at -5.4 ps, and about 800 fewer nets cross its busiest line, but
its middle still needs at least 40% more horizontal tracks than it has,
so it does not route.

Every figure comes from ``make synth-agu_merge`` and
``make place-agu_merge THREADS=4`` in a build folder of our own, on the RTL
of ``2a7b69c`` (run ``merge_rtl_a``), unless it names another run. The
baseline is the RTL of ``3091ec4``, built the same way from a
``git archive`` of that commit. Its placement repeats ``merge_place_d``
exactly (69,412 cells, 43.84%, -96.7 ps, -3.887 ns), so its probe is
quoted from that record.

What crossed the middle
-----------------------

``scripts/crossings.tcl`` (``make crossings LEVEL=agu_merge DB=3_place``)
counts the nets whose pins lie on both sides of each vertical line across
the placed strip, every 5 um, and follows each net back through buffers and
inverters to the cell that drives it. On the baseline the busiest line is
x = 275 um::

   east-west wiring 1.039 m, north-south 0.279 m, over 70144 nets
   busiest line x = 275.0 um: 3933 nets, 3017 horizontal tracks (M2 1188, M4 1114, M6 715)

=========================================== ======== ===============
source of the crossing net                  3091ec4  ``merge_rtl_a``
=========================================== ======== ===============
lane write data registers (``data_q``)      654      336
pending tags (``entry_tag``)                443      477
compare address register (``check_addr``)   223      379
candidate one-hot (register and decode)     195      0
lane request data ports                     105      159
lane masks (``in_mask``)                    95       87
all of ``u_pending``                        1,644    1,185
all of ``u_in``                             1,303    1,054
all of ``u_check``                          588      452
=========================================== ======== ===============

The right column is counted at the busiest line of the new placement
(x = 305 um, 3,155 nets). The write data crossed because ``merge_in``
muxed all four lanes into one beat, so the data of lanes 0 and 1 ran to the
middle and back. The one-hot copies of the candidate ran along all 64
entries. The tags and the compare's addresses now make up more than a
quarter of what crosses.

Synthesis with the units kept as modules, read back with ``yosys stat``
(cells and flops):

=================== ================ ================
unit                3091ec4          ``merge_rtl_a``
=================== ================ ================
``u_pending``       21,120 / 4,319   19,614 / 4,124
``u_check``         14,665 / 1,122   14,426 / 1,128
``u_in``            5,296 / 2,458    5,265 / 2,458
``u_arb0``          2,987 / 721      2,987 / 721
whole partition     53,596 / 10,783  51,990 / 10,594
=================== ================ ================

The compare of four addresses with 64 tags stays single-cycle and holds
6,988 of the check's cells as XNOR2.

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

``9626f2f`` changed ``merge_in`` twice more, and ``2a7b69c`` takes back
the first of the two:

* The write beat is muxed separately for lanes 0 and 1 and for lanes 2
  and 3, and the two halves are joined in ``agu_merge`` outside the units.
  The lane data then meets the write pipe from its own side of the strip.
  The crossing write data fell from 654 nets to between 211 and 336 in the
  four placements of the new RTL.
* Each lane's compare address was registered four times, one copy for
  each group of 16 entries. The copies cost 312 flops and 627 cells in
  ``u_in`` and 128 in ``u_check``, and no placement showed a gain from
  them (below), so the single register is back.

Verification
------------

* ``make merge-compare`` builds ``tests/merge_compare_tb.sv`` with this RTL
  and with the RTL of ``3091ec4`` read from git at run time, its modules
  renamed. Both get the same random traffic on all four lanes, with phases
  that change the line pool, write share, lane load and credit rate, and
  resets in mid-traffic. Every output is compared in every cycle, valid or
  not. Four seeds of 1,000,000 cycles pass, on ``9626f2f`` and on
  ``2a7b69c``. They reach all 64 entries in use, held reads,
  predecessor links, blocker bits, expiry, merges, reads checked against
  the granted drain and against the applied write, and skipped groups, as
  the run's counts show.
* ``make merge-compare-bad`` drops ``drain_newest`` from the drained-line
  test in a copy of ``merge_check.v``, one line, and the comparison fails
  at cycle 33,852. Three more one-line copies of ``merge_pending.v``, run
  by hand, failed too: without the skip term of ``group_ok_q`` at cycle
  27,868, without ``apply_merge`` in ``candidate_written`` at cycle 20, and
  with ``level_top[1]`` left out of ``top_key[0]`` at cycle 303,347.
* ``signoff run signoff/agu_merge.toml --only lock,design,bench,coverage,mutants``
  passes. The bench passes all its runs, coverage is 100% of 300 lines
  and 103 branches, and the mutants are given below. The bench also passes
  at the top and at the lane (``signoff run`` with
  ``--only lock,design,bench`` on ``signoff/agu_top.toml`` and
  ``signoff/agu_lane.toml``).
* ``make bench-bypass-bad`` still fails the ordering run without the write
  bypass (trial 4), and ``make reset-xcheck``, ``reset-xcheck-credit-bad``,
  ``read-latency`` (6 and 6 cycles) and ``clock-gate-assert`` pass.
* The early sign-off of the synthesized netlist (``signoff run
  signoff/agu_merge.toml --early``) passes its lock, exceptions,
  constrained and sdc checks, with 27,608 timed endpoints (28,232 on
  ``9626f2f``).

Mutants. The restructured RTL moved the draw twice. On ``9626f2f`` the
check first caught 27 of 30 and 15 of 20, which meets both bars, but three
survivors changed port behaviour that the bench did not look at. Each was
written by hand into a copy of ``merge_pending.v`` and run against the
changed bench first.

* Entry 46 freed when it is presented but not granted (all modules). A new
  case, ``drain_beside_reads``, writes a line into entry 46 while lane 0
  reads 48 lines of its bank group. The drain must wait for the reads and
  leave exactly once. With the mutant the line never drained.
* A merge that sets the age of entry 44 to 3, or that of entry 11 to 9
  (control). The drain probe with its exact 17-cycle count now runs at
  every entry from 0 to 46, not only at 0 to 2, 24, 27, 29 to 40 and 46.
  The two entries drained 2 and 6 cycles early.

On ``2a7b69c`` the same two age mutants were drawn at entries 49 and
58, which the probes cannot reach, since an entry above 47 is taken only
while 48 or more are in use and every entry is then eligible at once. A
third case, ``aged_drain_above_full``, runs for each entry from 47 to 63.
With ports 0 and 1 withheld, lane 0 fills the entries below it with lines
of group 0 and the entry itself with a line of group 1. Port 0 then
executes enough requests to leave 40 entries in use, lane 0 writes the
line again in a short burst, and port 1 gets its credits back. The line
must drain 17 cycles after the last beat, as in a probe, and it does at
every entry. With the mutants written in by hand, entries 49 and 58
drained 2 and 6 cycles early. The credits run, which holds these cases,
grows from about 12,700 to about 27,600 cycles (26 us of its 40 us
watchdog). The check then reads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 550 s
   93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The five survivors are those of ``runs/merge_mutants.rst``, with the
reasons given there, and one of them now sits on another entry:

* The blocker test of one entry, and the written flag of entry 18.
* The reset override of entry 48's tag clock gate, and the reset of
  ``apply_valid_q``.
* The age of entry 46, in place of entry 61, held at 14 instead of 15 once
  it has saturated. Both values are in the oldest bucket and both make the
  entry eligible.

Placement and probe
-------------------

The probe is the design-review global route (``make review-dr8``,
``flow/agu_top/review_route.tcl``) at the adjustment of 0.25 that the flow
uses, on each placed database in its own folder, with ``REVIEW_ROUNDS=2``
as in ``merge_place_d``. On ``merge_rtl_a`` the router stopped in its
second round::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (780, 49) usage=65535 limit=2600

This is the counter limit that stopped ``make congestion-agu_merge`` on
``merge_place_d2``, so we also ran every new placement for one round.

================================ ================= =================
figure                           ``merge_place_d`` ``merge_rtl_a``
================================ ================= =================
cells after synthesis            53,596            51,990
flops after synthesis            10,783            10,594
cells placed                     69,412            65,492
cell area placed (um2)           9,718             9,266
utilization placed               43.84%            41.81%
WNS at SS, placed                -96.7 ps          -5.4 ps
TNS at SS, placed                -3.9 ns           -0.035 ns
hold WNS at FF, ideal clocks     0.0 ps            0.0 ps
placed nets east to west         1.039 m           0.881 m
busiest line                     x = 275 um        x = 305 um
nets across it                   3,933             3,155
horizontal tracks at it          3,017             3,017
probe overflow, 2 rounds         545,076           stopped, GRT-0229
probe overflow, 1 round          \                 313,090
================================ ================= =================

What is left at placement::

   u_in/req_ready[3] -> lane3_req_ready                             -5.4
   u_in/check_addr[95] -> u_check/fresh_waiting[3]                  -4.1
   u_pending/candidate_group[1] -> u_pending/pred_valid_q[33]       -4.0

The probe of ``merge_rtl_a`` after one round::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              579861        613425          105.79%            19 /  1 / 153902
   M3              794488        476210           59.94%             2 / 11 / 4522
   M4              618732        645374          104.31%            14 /  1 / 128785
   M5              618531        253958           41.06%             1 / 11 / 2653
   M6              438446        348685           79.53%             7 /  1 / 23228
   Total          3050058       2337652           76.64%            43 / 25 / 313090

.. image:: merge_rtl_a_congestion.png

The picture (``scripts/density_picture.py`` on the probe's
``congestion.csv``) shows the congested tiles in red. They fill the whole
height of the strip over the check fence, from x = 114 to 337 um (5% to
95% of the 12,504 tiles that the router lists), and are densest in the
south half between x = 270 and 330 um, in the east half of the fence. Almost
nothing lies over the memories or at the ends. The overflow is
horizontal, on M2 and M4.

Four placements of the new RTL
------------------------------

Two netlists of the same logic placed differently enough that the probe
moved by 15%, so the table below is read with that spread in mind.
``merge_rtl_a_one`` is the logic of ``merge_rtl_a`` written with the four
copies' port kept and one register driving it, placed before the copies
were taken back.

====================== ========== ========== ========== =========
run                    WNS        busiest    overflow   overflow
                       placed     line       2 rounds   1 round
====================== ========== ========== ========== =========
``merge_rtl_a_copies`` -5.3 ps    3,219      312,805    326,617
``merge_rtl_a_beat``   -5.6 ps    3,165      300,699    \
``merge_rtl_a_one``    -7.3 ps    3,217      260,016    272,697
``merge_rtl_a``        -5.4 ps    3,155      GRT-0229   313,090
====================== ========== ========== ========== =========

``merge_rtl_a_copies`` is ``9626f2f`` with its four address copies. The
copies did not lower the crossing count of ``check_addr`` (351 with
them, 342 and 379 without), so they were taken back for their cost.

``merge_rtl_a_beat`` tried an uncommitted floorplan change on
``9626f2f``. It moved the cells of ``u_in`` that read the data and mask
registers of one lane only into that lane's band (904 cells a band against
584). Its comment quoted 1.038 m to 0.892 m of east-west wiring, with no
record behind it. Measured, the wiring went from 0.893 m to 0.897 m and
the crossing write data from 211 to 212 nets, so the quoted drop came from
the RTL. The terms took 4% off the overflow, well inside the spread above,
and the change was not committed.

Does the strip route
--------------------

No. After one round the horizontal layers carry 98.2% of their capacity
over the whole strip (1,607,484 of 1,637,039), although the ends are
nearly free of congestion. The 305,915 of horizontal overflow lies in the
223 um over the fence, which holds about 761,600 of the horizontal
resources, so the overflow alone is 40% of the capacity there. The middle
therefore needs at least 40% more horizontal tracks, or at least 28% less
horizontal wiring over the fence, before any margin for the detailed
route. The placement says the same: from x = 165 to 325 um at least 2,691
nets cross every line, 89% to 105% of the 3,017 tracks, before any local
wiring.

A strip of 75.06 um, the tallest that the outline allows, was tried on
``9626f2f`` in a scratch copy with only ``die_height`` changed
(``merge_rtl_a_h75``). The regions of the fence and the lane bands placed,
but the cells outside them never spread, and global placement stopped::

      3250 |   0.9981 |  8.406661e+06 |   -0.05% |  1.51e+32 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

We did not chase this what-if with placer settings, so it gives no
routing figure. On the RTL of ``9b7d719`` the same strip placed at 30.43%
and still overflowed by 265,290 at the centre (``merge_place_h75`` in
``runs/runs.csv``).

What we would do next:

* An RTL change is needed, and it has to cut the wiring along the fence.
  The largest flows left are the pending tags (477 nets at the busiest
  line) and the compare's addresses (379). Every tag goes to four compares
  and to the candidate's tag gather, and every address goes to all 64
  entries, so both run along the entries wherever they are placed. Taking
  the drain's line from a memory read instead of a 64-way gather of the
  tags is the first candidate to measure.
* A taller strip alone does not close it. 40% more tracks need a core of
  about 75 um and a strip of about 77 um, more than the 75.06 um that the
  outline allows, at about 30% utilization against the specification's
  48%. The strip already reads 41.81% placed.
* Pin order does not touch the flows above, which are internal to the
  fence. The lane request data ports (159 nets at the busiest line) are
  the only pin flow in the table.

Not run
-------

* The clock tree, global and detailed route, and sign-off of the new
  placement.
* A two-round probe of ``merge_rtl_a`` that completes, and a one-round
  probe of the baseline.
* ``make test`` as a whole. Of its steps, the lane's flow through global
  placement with its floorplan check, the synthesis and early sign-off of
  the top, the scan and floorplan bad cases, and the coverage and mutants
  of the lane and the top were not run, since this work changes neither
  the lane's RTL nor the top's.
* ``make check-floorplan`` on the merge partition, whose rules predate the
  present strip (``runs/merge_place_d.rst``).
