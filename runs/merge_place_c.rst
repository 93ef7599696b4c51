Merge placement with the write update a cycle after the check
=============================================================

The third placement of ``agu_merge`` through ``make place-agu_merge
THREADS=4``, on the merge RTL of ``9de1337``. Outline, pins, grid and flow
settings are those of ``merge_place_b``. The same-line check itself stays in
one cycle. What moved is everything that used to hang off it:

* An admitted write only registers its check result (the live entries of its
  line, the open entry it merges into, the line address). The pending entries
  take it one cycle later, in the apply cycle, in which a merge also reads the
  data macros. A read checked in the apply cycle compares with that write
  through a one-entry bypass and is held on the entry the write takes.
* Age, expiry, occupancy, the free entry and the drain exclusions are offset
  by that cycle, so that nothing moves at the ports. The bench's drain timing
  case still reads 17 cycles.
* The drain grant starts from registers: the presented tag is registered, the
  presented group's credit is formed a cycle ahead, and the waiting-read flag
  is formed a cycle ahead from the reads that stay in their slots and those
  that the drain releases. Reads loaded in the check cycle have their own
  per-port flags in the check.
* The marks of held reads and the full flag are registered.

The read latency is unchanged (4 cycles from the lane link to
``sp{g}_req_valid``), as is one partial write every two cycles.

Results
-------

================================ =============== ===============
figure                           merge_place_b   this run
================================ =============== ===============
cells after synthesis            51,402          53,596
flops                            10,463          10,783
SLVT share after synthesis       28.2%           24.1%
cells, placed                    71,897          71,659
cell area, placed (um2)          10,615          10,433
utilization                      54.9%           54.0%
WNS at SS, func mode             -508.0 ps       -439.2 ps
TNS at SS, func mode             -351.1 ns       -49.5 ns
failing endpoints, func mode     2,265           439
hold WNS at FF, ideal clocks     -1.5 ps         0.0 ps
================================ =============== ===============

The func-mode figures come from ``SIGNOFF_MODE=func`` on the same database.
The layout mode now gives ``scan_en`` ten cycles (``4956387``), so its
summary reads the same WNS and TNS here, against -1,218 ns in
``merge_place_b``.

Repair ended with::

   [INFO RSZ-0040] Inserted 88 buffers.
   [INFO RSZ-0051] Resized 2713 instances: 222 up, 0 up match, 0 down, 2491 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst endpoints in the func mode::

   u_check/fresh_waiting[0]/D           -439.2
   u_check/slot_held[5]/D               -429.0
   u_check/g_slot[4].slot_wait[3]/D     -318.4
   lane3_req_ready (output)             -198.8
   u_pending/full/D                     -151.0
   u_pending/level_pick_q[*]/D          -145.4
   u_pending/candidate_addr[*]/D        -140.2

The endpoints of ``merge_place_b`` in the entry state, the blockers, the
write pipe's control and the drain grant are gone. Besides the read slots,
the compare still reaches the registered marks (-131.7 ps), the entry claim
(-129.6 ps) and the registered result of a write's check (-116.3 ps), which are
short paths stretched by the same spread as below.

Diagnosis
---------

What is left is the check of a read, which must set the slot's hold flag in
the check cycle, because the arbiter sends an unheld read in the next one::

   u_pending/entry_tag[1280] QN                   79.2
   tag to its comparator                         302.5   (four buffers)
   XNOR and AND of the compare                    66.6
   hit fan-out and reduction to the lane's hold  482.3   (three buffers)
   wire back to the west end                     301.0   (two BUFx16f)
   per-port flag                                  98.4
   arrival 1329.9, required 890.7, slack -439.2

The cells on the path take about 620 ps, and the buffered wire about 710 ps,
because the two ends of the check sit at opposite ends of the strip. About
three quarters of the tag flops and most of the comparators are placed east
of the data memories (x 280 to 440 um), and the lane reductions end there
(x 414 um). The read slots, the arbiters'
read selection and the drain grant registers sit at the west end (x 19 to
32 um). The flags cannot move toward the compare, because the next cycle's
path from ``slot_held`` through the arbiter and the slot release to
``req_ready`` is about 850 ps of logic and has 39 ps to spare.

The RTL cannot bring the two groups together, since the placement of the
tags follows the pending entries. It needs a floorplan that keeps the tags,
the compare, the read slots and the arbiters' read selection on one side of
the memories and next to each other. ``lane3_req_ready`` (-198.8 ps) has the
same cause: its register follows the slot logic to the west, while its pin is
on the east edge.

Rounds
------

Three RTL rounds were placed. The second is the one kept.

============================================ ========== ========= =========
round                                        WNS        TNS       endpoints
============================================ ========== ========= =========
apply cycle, bypass, flags a cycle ahead     -439.0 ps  -42.4 ns  488
three-part flags, registered marks (kept)    -439.2 ps  -49.5 ns  439
drain grant taken out of the compare         -720.6 ps  -110.0 ns 890
============================================ ========== ========= =========

In the first round the waiting-read flag was one register in the pending
entries, so the compare reached it across the strip (-425.5 ps), and it closed
a loop through the release of held reads (-384.3 ps). The second round split
it. The third kept the drain grant out of the compare cone, which removes the
loop from ``fresh_waiting`` back to itself (-389.7 ps in the second round). Its
placement put the same groups at the same ends and spread the compare wider,
so it was not kept.

The second round also gave the compare its own copy of each lane address,
marked keep. Synthesis merged it with the lane's address register, which is
not marked, so the placed netlist has one register per address bit (named
``check_addr``). Both registers need the mark before the copy can be judged.

Function
--------

* ``signoff run signoff/agu_merge.toml --only design,bench``: all 15 items
  pass. ``signoff/agu_top.toml``: all 16 pass. The bench figures are
  unchanged (271.47 GB/s, 1.0 strided element a cycle, 0.5 store beat a
  cycle, first request 13 cycles after ``HOLD``, returns in 6 cycles).
* ``merge_pipe.m`` with the apply stage and the bypass passes with 1,417,219
  states in 102 s. A copy without the bypass fails: with port 0's credit in
  use, lane 0 writes line 1 and lane 1 reads line 1 one cycle later, so the
  read is checked in the apply cycle and returns the bytes from before the
  write. The five counterexample edits of the Makefile still fail.
* Mutants: 27 of 30 (90%) and 12 of 20 in control logic (60%, below the bar
  of 70%). Four of the control survivors are in the new logic: a stuck slot
  grant in the arbiter's credit term, the reset of ``apply_valid_q``, the
  starting age of a merged entry, and the select of the presented group's
  credit.

Not checked
-----------

* Hold after the clock tree, and routing.
* Utilization is 54.0% against 48%. The strip keeps its length, because a
  longer strip spreads the check further.

.. image:: merge_place_c.png
