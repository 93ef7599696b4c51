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
  138 cycles from the merge input register.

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

``make directed`` and ``make directed-base`` ran at 6bea03f (a Verilator
build of about two minutes, then a few seconds a run). On b25773c every run
fails, and on the repaired RTL every run passes:

* ``storesahead``: 1 error, stores done 0 in 20 of 20 reads over 2,000
  cycles with a beat taken ahead.
* ``writedrain``: 2 errors, the write is not on ``sp2_req_valid`` within 300
  cycles of its beat, both with credits back at once and with one credit
  every 5 to 7 cycles. Repaired: 136 and 157 cycles.
* ``storebusy``: 6 errors, first busy 0 124 cycles after beat 2 of 4.
* ``pushreset``: 26 errors, torn descriptors that set the error flag, the
  first at a fall 3.55 ns into the PUSH.
* ``shortreset``: 75 errors, a lane out of its reset state or a command
  replayed, the first after a 0.20 ns pulse.

``pushreset`` sweeps the fall of ``hresetn`` over the PUSH's wait in 100 ps
steps across eight ``clk`` phases, and ``shortreset`` sweeps pulse widths
of 0.2 to 2.0 ns at 12 pairs of ``hclk`` offset and ``clk`` phase.

With the kept-credit rule removed from a copy of ``merge_arb``, the scarce
credit phase of ``writedrain`` fails (the write waits 1,513 cycles); this was
run by hand on a copy under ``/tmp``, not by a make target. On the branches,
the issue's own case took 5,796 cycles before the repair.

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

The merged tree was checked by ``make directed`` above and by CI's ``make
test``.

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
agu_merge  54,334    54,591    ``make synth-agu_merge``
========== ========= ========= ===================================

The lane's repair adds a few gates and no flops; the drop of 413 cells is
ABC's mapping of the changed netlist, not measured further.

Weaknesses
----------

* Surviving mutants in the new logic: in the merge run, mutant 12 switches
  off the kept-credit rule, which the directed ``writedrain`` run now
  catches in its scarce-credit phase; in the top run, mutant 19 in
  ``top_reset`` (the core half no longer waits for the fabric half's
  answer), which ``shortreset`` is meant to catch. Neither has been drawn
  again since the runs were added.
* The bound of ``writedrain`` covers competing reads only. A sustained
  stream of other first-class drains with lower entry numbers has not been
  shown bounded.
* The reset sweeps are zero-delay RTL; metastability is argued in
  ``doc/timing.rst`` and not simulated.
* The crossings check of the repaired top has run only on a linked
  synthesized netlist with placed abstracts, outside ``signoff run``'s own
  files, where every crossing entry passed.
