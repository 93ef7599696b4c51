RTL repairs after the layouts of b25773c
=========================================

Five faults were found in the RTL of b25773c with inputs that the documents
allow. Each now has a directed run of the top bench (``tb/agu_top_tb.sv``),
listed as an extra bench in ``signoff/agu_top.toml``, ``agu_lane.toml`` and
``agu_merge.toml``, so that coverage and mutants count it. ``make directed``
runs the five on the working tree's RTL, and ``make directed-base`` on the RTL
of ``DIRECTED_BASE`` (b25773c), where every run must fail.

Faults and repairs
------------------

Stores done behind a beat taken ahead (``+test=storesahead``)
  The lane's store idle flag counted the beat held in the store rotator's
  input register whether or not a pushed descriptor would claim it. A lane
  that took the first beat of a tile whose descriptor software had not yet
  pushed read stores done 0 for ever, and software that waits for stores
  done before its barrier waited with it. The top's descriptor queue now
  counts the store descriptors of each lane still in the ring or the
  dispatcher (``top_descq``), and the lane's ``st_idle`` covers a store
  descriptor in its next or active register, store items waiting for data,
  and writes in its request register, but no longer the held beat. The
  count drops one edge after the descriptor's last beat, the edge at which
  the lane's registered ``st_idle`` shows it, so there is no window in
  which stores done reads 1 too early. A beat taken ahead for a store
  descriptor that is pushed keeps stores done at 0 through that
  descriptor, which the run's second case (a one-beat store queued behind
  a long load) checks.

Busy during a store (``+test=storebusy``)
  ``busy`` left out a store descriptor that had handed its last items to
  the address generator's output registers while they waited for beats.
  ``busy`` now includes every descriptor in the lane. LSTAT's busy also
  covers a descriptor in the queue's dispatcher, which read busy 0 and
  level 0 for 6 cycles on every dispatch to an idle lane.

A write starved by reads (``+test=writedrain``)
  An expired pending entry stayed an ordinary drain, and an ordinary drain
  is granted only while no read waits for its port, so a lone write waited
  5,796 cycles behind three lanes' read streams. An expired entry is now a
  first-class drain. That alone was not enough with scarce credits: the
  reads took every credit that returned in the three cycles between the
  drain's choice and its offer (4,148 and 5,885 cycles in scratch runs
  with a credit every 5 or 7 cycles). A port now keeps its last credit
  while a first-class drain of its group waits (``first_waiting`` from
  ``merge_pending`` into ``merge_arb``). ``doc/plan.rst`` derives a bound of
  138 cycles from the merge input register while only reads compete, and
  264 cycles with a full buffer after the review below.

A fabric reset during a PUSH (``+test=pushreset``)
  The slave cleared the staging words on the first ``hclk`` edge of the
  fabric reset while the core half could still load them, and the lane
  selects followed the address in every cycle. The descriptor arrived with
  words 0 to 6 zero and set the lane's error flag. The lane selects now
  load when a request starts, the reset's clear of the staging words waits
  until no request is out, and accesses to DESC, PUSH and core registers
  wait while the crossing is busy or that clear is pending.

A short core reset (``+test=shortreset``)
  The core half of the crossing was released two cycles after a short
  ``rst_n`` pulse, before the fabric half had heard of it, so it took the
  last command again. Either reset now first stops the core half; the
  fabric half is cleared only while it sees the core half stopped (a new
  synchronizer, ``u_core_half_to_hclk``), and the core half runs again only
  after the fabric half has answered. The core reset level sent to
  ``hclk`` is held until that answer, in place of a six-cycle stretch.

Directed runs
-------------

``make directed`` and ``make directed-base`` ran at 393ed0e, with the
review's fixes below (a Verilator build of about three minutes, then a few
seconds a run). On b25773c every run fails, and on the repaired RTL every
run passes:

* ``storesahead``: 1 error, stores done 0 in 20 of 20 reads over 2,000
  cycles with a beat taken ahead.
* ``writedrain``: 3 errors, the write is not on ``sp2_req_valid`` within 300
  cycles of its beat, both with credits back at once and with one credit
  every 5 to 7 cycles, and with four lanes writing while credits are
  withheld for 400 cycles 53 of 2,000 writes are late, the worst by 3,687
  cycles. Repaired: 136 and 157 cycles, and no write late.
* ``storebusy``: 6 errors, first busy 0 124 cycles after beat 2 of 4.
* ``pushreset``: 26 errors, torn descriptors that set the error flag, the
  first at a fall 3.55 ns into the PUSH.
* ``shortreset``: 75 errors, a lane out of its reset state or a command
  replayed, the first after a 0.20 ns pulse.
* ``resetpairs``: 6 errors, the first a HOLD write answered ERROR that
  still took effect after a fabric reset and a 0.3 ns core reset.

``pushreset`` sweeps the fall of ``hresetn`` over the PUSH's wait in 100 ps
steps across eight ``clk`` phases, and ``shortreset`` sweeps pulse widths
of 0.2 to 2.0 ns at 12 pairs of ``hclk`` offset and ``clk`` phase.

With the kept-credit rule removed from a copy of ``merge_arb``, the scarce
credit phase of ``writedrain`` fails (the write waits 1,513 cycles); this was
run by hand on a copy under ``/tmp``, not by a make target. On the branches,
the issue's own case took 5,796 cycles before the repair.

Review of the repairs
---------------------

A review of the repaired plan and RTL (``doc/design_review.rst``, R4-1 to
R4-4) found two more faults, each shown by a scratch bench:

* The reset handshake took a clear left from the previous reset as the
  answer to a new one. With a second reset 7 to 12 ns after a fabric
  reset's release, a HOLD write in the first cycle after waited with
  ``ahb_hreadyout`` low for good (32 of 732 cases; 35 of 732 after a core
  reset). ``cdc_run_h`` and its echo from the core half now form a
  four-phase handshake, and a core access in WAIT ends with ERROR if the
  crossing is cleared without an answer. ``+test=resetpairs`` sweeps the
  four orders of two resets: 23 of 164 cases hung before the fix, none
  after.
* With 48 or more entries in use, ties went to the lowest entry number
  and the high entries starved (a write still waiting 5,726 cycles later).
  Held-read and expired entries now rank by the timer ticks they have been
  open, and a full buffer no longer ranks an entry. The last phase of
  ``+test=writedrain`` covers it.

The other two are documents: stores done as a barrier with the next store
already pushed, and the two to three ``clk`` edges after a short ``rst_n``
pulse, at which all four port handshakes can still be high. The bench's
scratchpad and engine models now drop transfers at those edges, and
``+test=shortreset`` adds five pulses in mid-traffic.

Function checks
---------------

Each repair's checks ran on its own branch, before the branches were
merged:

* Lane repair: ``signoff run signoff/agu_lane.toml --only
  lock,design,bench,mutants,coverage`` passes (mutants 27 of 30 and 17 of
  20, lines 383 of 383, branches 244 of 244); the same on
  ``signoff/agu_top.toml`` passes (29 of 30, 20 of 20).
* Merge repair: ``signoff/agu_merge.toml`` passes (26 of 30, 18 of 20,
  lines and branches 100%); ``make model`` passes (``merge_pipe.m`` with
  the kept credit, 1,507,501 states), and its nine counterexamples still
  fail; ``make merge-lines`` passes and ``make merge-lines-bad`` fails as
  it must.
* Crossing repair: ``signoff/agu_top.toml`` passes (28 of 30 with one set
  aside, 20 of 20, lines 99.69%, branches 99.58%); ``make reset-xcheck``
  passes and its bad cases fail.

The review's fixes passed the same checks on their branches: the
handshake ``signoff/agu_top.toml`` (28 of 30, 20 of 20; survivors in
``lane_desc`` and ``merge_arb``) and ``make reset-xcheck``; the drain rank
``signoff/agu_merge.toml`` (26 of 30, 18 of 20, lines and branches 100%),
``make model`` and ``make merge-lines``, with the workload still at 271.47
GB/s. The merged tree was checked by ``make directed`` above, by
``signoff run signoff/agu_top.toml --only lock,design,bench,mutants,coverage``
at 2fa949f, before the review's fixes (all five pass) and by
CI's ``make test``.

``make merge-compare`` against 3091ec4 now fails on all four seeds (at
cycles 1,136, 688, 4,811 and 19,915), since the drain order has changed on
purpose. With both new rules switched off in a copy, the comparison passed,
so the differences come from the two rules alone.

Cells after synthesis
---------------------

========== ========= ========= ===================================
level      b25773c   repaired  run
========== ========= ========= ===================================
agu_lane   49,041    48,628    ``make synth-agu_lane``
agu_merge  54,334    55,522    ``make synth-agu_merge``
========== ========= ========= ===================================

The lane's repair adds a few gates and no flops; the drop of 413 cells is
ABC's mapping of the changed netlist, not measured further. The merge
partition gains 1,188 cells, 64 of them the flops of the entries' tick
counts.

Weaknesses
----------

* In the merge run, mutant 12 switched off the kept-credit rule and
  survived; the scarce-credit phase of ``writedrain`` now fails on that
  change (checked by hand on a copy). The top's mutant in ``core_reset_long``
  is caught by ``shortreset``.
* The 264-cycle bound assumes credits on every port; with scarce credits a
  scratch run measured at most 327 cycles, and no formula is given.
* The handshake's argument for a fabric reset needs a ``clk`` period below
  1.5 ns (``doc/timing.rst``); other clock ratios were not swept.
* The reset sweeps are zero-delay RTL; metastability is argued in
  ``doc/timing.rst`` and not simulated.
* The crossings check of the repaired top has run only on a linked
  synthesized netlist with placed abstracts, outside ``signoff run``'s own
  files, where every crossing entry passed.
