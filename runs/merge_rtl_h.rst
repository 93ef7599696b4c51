Turns of released and new reads on a port
=========================================

Since the turns of reads and first-class drains (``runs/merge_rtl_g.rst``)
each drain on a port could release a read that was held on its entry, and
that released read took the next read turn, because ``merge_arb`` granted a
new read only while no released read waited for the port. While other lanes
kept loading lines that a writer still had pending, every read turn went to
a released read. A new read of that port waited until those loads ran out,
and a write of its line waited behind it, so the write bound of
``doc/plan.rst`` (Ordering) did not hold.

The directed run ``+test=releasedread`` builds the case on port 2. Every
port returns each credit 1 to 3 cycles after its request. Lane 0 stores
2,500 elements of 8 bytes with a 256-byte stride, one new line of group 2
an element (4,096 bytes in the ECO revision). Once lane 0 has stored k
elements, lanes 1 and 2 load 8-byte elements with a 512-byte stride (8,192)
from the lines of its elements k - 24 and k - 23, so that every one of their
reads finds lane 0's pending write, is held and is released by its drain.
From 400 cycles later lane 3 loads one element of an untouched line X of
group 2 and then stores to X, eight times, 263 cycles apart, each on a line
of its own. The run checks that lanes 1 and 2 still load when lane 3's
requests leave, and that at least 90% of their reads leave within 8 cycles
of the drain of their line, so that they were held and released.

Fix
---

``merge_arb`` keeps one turn bit a port (``new_turn_q``). While released and
new reads both wait, a released read hands the next read grant to the new
reads and a new read hands it back. A released read that waits for its turn
cannot be overtaken by a newer write of its line, because every entry
allocated for that line while its slot is valid carries the slot as a
blocker. ``merge_pipe.m`` takes the reads in the same turns.

``doc/plan.rst`` (Ordering) now bounds any read at 32 grants on its port (15
other reads and 16 drains ahead of it), within 32 cycles while the port
holds two or more credits, and the write behind it by 453 cycles plus that
wait. Before, the bound of 16 grants held only with no released read coming
ahead.

Results
-------

The run's bounds are 80 cycles from lane 3's release for the read (34 of
crossing, 7 of request path and 32 grants) and 540 cycles from the beat for
the write (20 to the input register, 10 for its admission, 453 and 32 for its
own read).

=================================== ================= =====================
``+test=releasedread``              e7778c1           with the fix
=================================== ================= =====================
lane 3's read after its release     3,676 cycles      13 to 14 cycles
lane 3's write after its beat       3,681 cycles      97 to 146 cycles
probes                              stopped after 1   8 of 8
=================================== ================= =====================

The ECO revision gives the same figures. On e7778c1 the first probe fails
both bounds and the run stops, since lane 3 then waits until the loads end.
The first probe was also moved by 16 offsets from 0 to 200 cycles, with
leads of 40, 64 and 90 elements, in a scratch copy of the bench: all 48
failed on e7778c1 (reads of 3,416 to 3,721 cycles) and passed with the fix
(reads 13 to 15, writes 85 to 149). Under Verilator ``+seed`` does not
change the run, so only one seed was exercised.

``make directed`` passes its eight runs and ``make directed-base`` fails
each on its base (``releasedread`` on e7778c1). ``make model`` passes, with
``merge_pipe.m`` at 1,534,045 states. A copy of the model without the turns
reaches the same states, so with three requests the turns never take
effect there.

``signoff run signoff/agu_merge.toml -j 2 --only
lock,design,bench,mutants,coverage`` on b385408, with ``releasedread`` in
the extra bench, passes: bench 15 of 15, coverage 100% of lines and
branches, mutants 29 of 30 and 16 of 20 control mutants. The survivors are
mutant 29 and the four control survivors that ``runs/merge_mutants.rst``
already lists (the written flag of entry 18, the age reset and increment,
and two clock-gate resets). None of the draw falls in ``merge_arb``.
