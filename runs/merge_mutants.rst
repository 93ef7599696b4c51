Merge partition mutants
=======================

``signoff run signoff/agu_merge.toml --only mutants`` draws 30 mutants over
the merge modules and 20 more in their control logic. The bars are 26 of 30
and 14 of 20.

First pass
----------

On the merge RTL of ``90a581d`` the bench caught 19 of 30 and 10 of 20. The
survivors changed behaviour that the bench did not look at on the scratchpad
ports: read masks, drain timing and write tags of single entries, round robin
among lanes on one contended port, credits after a mid-burst stall, two entries
of one line around a held read, and a held read right behind its drain.

We added those checks and cases to the existing runs (``e3c4208``, no RTL
change). Each former survivor was run against the bench built on signoff's
mutated RTL before the whole check was run again.

================================ =============== ===============
figure                           before          after
================================ =============== ===============
caught of 30, all modules        19 (63%)        26 (86.7%)
caught of 20, control logic      10 (50%)        14 (70%)
bench wall time, twelve runs     about 2.3 s     about 3.7 s
================================ =============== ===============

Write bypass and entries above 48
---------------------------------

The merge RTL with the apply cycle and its one-entry write bypass
(``9de1337``) left 3 survivors of 30 and 6 of 20, with the control figure
exactly at its bar. We first added the directed bypass case to
``+test=ordering`` (``41a0f60``). Lane 1 reads line A one cycle later in each
of seven trials while lanes 0 and 2 write it, and the trial whose read sits
beside lane 0's write shows the admission cycle by a drain one cycle late.
The read of the next trial is checked in the apply cycle and must be held,
return lane 0's bytes alone and push lane 2's write into a second entry.

.. code-block:: text

   write bypass trial 3: read of A at R+4 not held, returned the old bytes, 1 drains of A from R+18
   write bypass trial 4: read of A at R+5     held, returned lane 0's bytes, 2 drains of A from R+9
   write bypass trial 5: read of A at R+6     held, returned lane 0's bytes, 2 drains of A from R+9

With ``bypass_hit`` tied to 0 (``tests/cases/merge_no_write_bypass.sh``)
trial 4 reads the old bytes and the run fails:

.. code-block:: text

   ERROR cycle 9741: write bypass trial 4: the read at admission+1 was not held and got the old bytes, with 1 drains

No mutant of this draw sits in the bypass compare, so the figures did not
move. We then read each survivor and added a case wherever the interface
defines what it breaks (``494aab8``). Each case was first run against a copy
of the RTL with the mutant written in by hand.

* Slot 4's hold condition inverted (all modules, ``merge_check.v:147``). A read
  of lane 2 that hits a pending line loses its hold a cycle after it is
  loaded. Only lane 1 had a read-after-write case, so the held read behind its
  drain now runs in all four lanes at once, lane l on group l + 1. Lane 2's
  read returned the old bytes.
* The presented drain of group 0 or 1 took the credit state of group 2 or 3
  (control, ``merge_pending.v:569``). With port 2 withheld, a held read's drain
  on port 0 must leave ahead of a stream of 48 new reads by lane 3. It leaves
  after 5 of them. The mutant sent it after all 48, and later sent drains on
  port 0 without a credit.
* Entry 56 kept an age of 1 (control, ``merge_pending.v:198``). Entries above
  47 are taken only while 48 or more are in use, but they can stay after that.
  With ports 0 and 1 withheld, lane 0 fills entries 0 to 55 with lines of
  group 0 and entry 56 with a line of group 1. Port 0 then executes 12
  requests, so 12 drains take the buffer below 48, and port 1 gets its credits
  back. Entry 56 has been idle for more than 8 cycles and drains 8 cycles
  later. The mutant waited for the 64-cycle expiry.

================================ =============== ===============
figure                           before          after
================================ =============== ===============
caught of 30, all modules        27 (90%)        28 (93.3%)
caught of 20, control logic      14 (70%)        16 (80%)
bench cycles, twelve runs        52,702          56,147
ordering run cycles              8,015           10,193
credits run cycles               11,492          12,759
bench wall time, twelve runs     about 3.3 s     about 4.4 s
================================ =============== ===============

The check itself reads, on ``494aab8``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 722 s
   93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The wall times come from different runs on a shared machine, and the ordering
run also went from 0.40 s to 0.71 s at a lower simulation speed. The cycle
counts are the firmer measure. The benches of all three levels pass, and
coverage over all runs stays at 100% of lines and branches in the merge and
lane RTL, and at 99.7% of lines and 99.4% of branches in the top's.

Survivors
---------

The four control survivors change nothing that reaches an output, but each
was still undecided when the equivalence proof stopped.

* The reset value of one entry's age. Claiming an entry sets its age to 1, and
  the age of a free entry is read nowhere.
* Entry 61 holding an age of 14 instead of 15 once it has saturated. Both are
  in the oldest group and both are eligible.
* The reset override of entry 48's tag clock gate. The tag, bank group and
  predecessor flops behind that gate have no reset.
* The reset of ``apply_valid_q``. The register takes the admission of the
  cycle before, which is 0 from the second reset cycle on, and a core reset
  reaches the partition for at least two cycles. In the one cycle in which it
  can still be 1, the entry state, the claim and the write pipe are all held
  in reset, so no entry or macro changes.

Two survivors of the wider draw remain.

* The blocker test of one entry. A credit that comes back goes to the waiting
  read before the drain choice has completed, so no case with the present
  ports has let a drain pass the read. Reaching it needs reads of other lanes
  queued ahead of the blocked one while its line's drain is first class.
* The written flag of entry 18 inverted, which clears its in-flight mark too
  early when a merge read gives way to a drain. The third step of the drain
  choice still keeps the entry back while the write pipe holds it, so the
  entry never drains ahead of its write.

Both bars are met with two control mutants to spare. A change of the draw or
of the merge RTL can still take the figures down again.

At the turns of reads and first-class drains
--------------------------------------------

The RTL of 429b660 and 45e0eda changed the text of the arbiter's read term
and of the drain choice's levels, so the draw moved. On 45e0eda the check
caught 25 of 30 (83.3%, bar 85%) and 16 of 20. Each survivor of the 30 is
one unrolled instance:

* 22, port 0's round-robin pointer never moves (``merge_arb.v:149``), so
  lane 0 always goes first among new reads.
* 0 and 27, entry 18 and entry 3 left out of age level 1 (ages 4 to 7) of
  the ordinary drains (``merge_pending.v:489``). Such ages are eligible
  only while 48 or more entries are in use.
* 12, entry 13 never raising ``first_waiting`` (``merge_pending.v:458``), so
  the port does not keep its last credit for that entry's drain.
* 29, the written flag of entry 18, as before.

Three cases joined ``+test=credits`` (ff704e4), each first run against a copy
of the RTL with the mutant written in by hand:

* Lanes 1 to 3 stream reads of group 0 and always have one waiting, so every
  three consecutive reads on port 0 must come from three lanes. The mutant
  gave lanes 1, 1, 1.
* With ports 0 and 1 withheld and 48 to 52 entries in use, two lines of
  group 0 are written into a free pair of entries (2 and 3, then 17 and 18)
  and the first again, and one credit comes back. The first drain must
  follow the age groups of four cycles, the lower entry within a group. Ten
  trials step the credit's cycle. The mutants drained entry 2 before the
  older entry 3, and entry 17 before 18.
* Thirteen lines of a withheld group take entries 0 to 12, two lanes read
  group 2 while port 2 returns a credit at most every 6 cycles, and a lone
  write lands in entry 13. It must leave within 300 cycles. It took 172
  cycles with 27 reads meanwhile, and did not leave within 300 on the
  mutant. ``+test=writedrain``'s lone write lands in entry 0, which is why
  that run missed the mutant.

``signoff run signoff/agu_merge.toml --only mutants`` then read 29 of 30
(96.7%) and 16 of 20 (80%), with only mutant 29 and the four control
survivors above left. Coverage stayed at 100% of the merge RTL's lines and
branches, and the twelve bench runs took 6.1 s of wall time.

At the turns of released and new reads
--------------------------------------

The turns of released and new reads on one port (``b385408``) changed the
text of ``merge_pending.v`` again, so the draw moved. The function sign-off
of ``b385408`` caught 29 of 30 and 16 of 20. Mutant 29 is the written flag of
entry 18 as before. Of the four control survivors, two are ones explained
above under new numbers:

* 91, the reset value of one entry's age (``merge_pending.v:185``).
* 106, the reset override of entry 48's tag clock gate
  (``agu_clock_gate.v:11``).

The other two looked new, but neither changes anything at the partition's
ports, so no case was added.

* 97 inverts bit 0 of entry 42's age on the hold input of the counter's
  multiplexer (``merge_pending.v:204``, pin A), not on the increment. That
  input is taken only once the age has reached 15, so a saturated entry 42
  counts 15, 14, 15 and so on. Only bits 3 and 2 of an age are read, for the
  8-cycle eligibility and for the age group of the drain choice, and both are
  1 at 14 and at 15. This is the same case as entry 61's saturated age in the
  earlier draw.
* 104 removes the reset of ``apply_valid_q`` (``merge_pending.v:298``). The
  report names the flattened reset net by one of its aliases, the reset pin
  of entry 0's clock gate in ``merge_lines``, but the mutated logic is that
  register's reset, which is explained under Survivors above. The reading by
  the alias is not observable either. The 26 line flops behind that gate have
  no reset, and they are read only for a drain candidate. An entry becomes a
  candidate only after it is claimed, and the claim writes its line and its
  tag on the same edge.

We checked each reading on a copy of the RTL with the mutant written in by
hand. The twelve bench runs and the eight directed runs all pass on the copy
with mutant 97, on the copy without the reset of ``apply_valid_q``, and on
the copy with entry 0's line gate closed during reset. A further copy
inverts bit 0 at the increment of entry 42 instead, which holds the entry at
age 1 after each write. The existing probes of ``+test=credits`` catch it:

.. code-block:: text

   probe with 41 entries in use: entry 41 drained 17 cycles after the last beat
   ERROR cycle 9930: probe with 42 entries in use: line 0049c99 drained 0 times

``signoff run signoff/agu_merge.toml --only mutants,coverage`` on the same
RTL and bench then read:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 657 s
   PASS  mutants      2 of 2 items passed, 1021 s
   96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

================================ ===============
figure                           ``b385408``
================================ ===============
caught of 30, all modules        29 (96.7%)
caught of 20, control logic      16 (80%)
line coverage, merge RTL         100% (322 of 322)
branch coverage, merge RTL       100% (117 of 117)
================================ ===============

The survivors are the same five as in the function sign-off. The bars hold
with two control mutants to spare, and the bench is unchanged.
