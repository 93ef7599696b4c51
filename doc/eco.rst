ECO revision
============

The ECO revision is the next stepping of Bawku-AGU. It takes two functional
changes, one in the merge partition and one in every lane, and keeps the
outline, pins, macros, power grid and every port of the base revision. The
base revision's RTL in ``rtl/`` and its flow scripts stay frozen, so ``make``
rebuilds its databases as before. The ECO RTL is the base RTL with two patches
applied to a copy:

* ``eco/agu_merge.patch`` changes ``rtl/merge_bank_select.v`` (ECO 1).
* ``eco/agu_lane.patch`` changes ``rtl/lane_coalesce.v`` (ECO 2).

``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl`` and applies both. It
stops when a patch needs an offset or fuzz, because that means the frozen RTL
has moved under it.

ECO 1, bank-group select
------------------------

``merge_bank_select`` maps a line address ``a`` to its bank group. The base
revision takes ``a[1:0]``, and the ECO revision takes
``{a[1]^a[3]^a[5], a[0]^a[2]^a[4]}``. The module is instanced five times in
``merge_check``, once for each input lane and once on the admitted write. So
the read slots, the fresh-read flags of the port arbiters, the drains and the
same-line check change together. Tags keep the full line address, so no flop
changes width and none is added.

At the ports, each line moves to the ``sp{g}_req_*`` port of its new group, and
nothing else changes. The scratchpad must decode the same mapping. A walk whose
stride is a multiple of four lines now spreads over the four ports instead of
loading one, which is the purpose of the change. The mapping also costs port
rate in three cases:

* Four unit-stride streams meet four different groups in every cycle only while
  their line addresses differ by 16, 32 and 48 modulo 64. The workload run
  therefore places its lanes 16 lines apart in the ECO revision, against one
  line in the base revision.
* A lane that falls behind the others, for example after its engine stalls,
  meets them on the ports until it is a multiple of 64 lines behind. The
  backpressure run therefore ends lanes 1 to 3 after 380 lines in the ECO
  revision, before it measures lane 0's recovery.
* The transposed tile walks of the strided run open a line for every element at
  4 open lines, and the four lanes' walks meet on the ports.

We measured these with the ECO build of the testbench from ``make eco-bench``,
as ``build/eco/bench/obj/bench PLUSARGS +period_ns=0.943``. The two plusargs
``+phase_lines`` and ``+backpressure_others`` restore the base revision's
spacing and run length. The base column is the same run built on ``rtl/``
without ``AGU_ECO``.

=================================================== ======================== ========
plusargs                                            ECO revision             base
=================================================== ======================== ========
``+test=workload +phase_lines=1``                   205.08 GB/s              271.47
``+test=workload``                                  271.47 GB/s              271.47
``+test=backpressure +backpressure_others=1600``    0.732 lines a cycle      1.000
``+test=backpressure``                              1.000 lines a cycle      1.000
``+test=strided``                                   0.6348 elements a lane   1.0000
                                                    cycle
=================================================== ======================== ========

The recovery figure is lane 0's rate in the 280 cycles after a 20-cycle stall.
The run requires 0.9, so it fails with ``+backpressure_others=1600`` on the ECO
revision (``lane 0 delivered 205 lines in the 280 cycles after its stall``).
Whether these rates are acceptable belongs to the scratchpad team's approval of
the mapping, which is still outstanding.

ECO 2, idle lines close
-----------------------

In the base revision an open line of a lane closes only when its table position
is allocated again or when the lane stores to it. The ECO revision also closes
a line after 16 cycles without a hit, so that a load after a barrier does not
return a stale copy. The rule as seen from outside is given in
``doc/interface.rst`` (Open lines). A line opened or hit in cycle ``n`` can be
hit up to cycle ``n + 16`` and is closed from cycle ``n + 17``.

Each open line has its own count (design review R2-5). One count for
the whole table, restarted by any hit, would keep line A open while the lane
goes on hitting line B, and a load of A after a barrier would still be stale.

In ``lane_coalesce`` each table position gains a 5-bit count ``line_idle``.
Allocation of the position or a hit on its line loads 1, and every other cycle
adds 1, so bit 4 rises in the 16th cycle without a hit. The line then closes
through ``line_close``, unless it is hit in that cycle. The count has no reset,
because ``line_valid`` masks it until the position is first allocated, and it
wraps freely once the line has closed. Only the next state of ``line_valid``
gains the new term, so the routed ECO touches the allocate loop in one place a
line. The coalescer has no clock gate and runs on the lane's ungated ``clk``,
so the counts are clocked while the lane is idle, and the 20 new flops of a
lane join the nearest leaf of that clock.

Flops and cells
---------------

We synthesized both revisions of both partitions with the flow's own script
(``make eco-cells``), the base in ``build/LEVEL`` and the ECO revision in
``build/eco/LEVEL``. ABC maps every module of a partition again, so modules
that the patches do not touch also move, by up to 138 cells in the lane.

====================== ============ ============ ========== ==========================
partition              base cells   ECO cells    flops      changed module
====================== ============ ============ ========== ==========================
lane (each of four)    48,628       48,910       +20        ``lane_coalesce`` +147
merge                  58,016       58,036       0          ``merge_bank_select`` +20
====================== ============ ============ ========== ==========================

The merge partition gains exactly the XOR logic, four ``XNOR2x1`` cells in each
of the five ``merge_bank_select`` copies.

To count the idle logic without that noise, we also synthesized the count of
one line as a module of its own, in a scratch copy of the ECO RTL. It takes 20
cells, five of them ``DFFHQNx1``. With about three more gates a line for the
hit, the restart and the close term, we estimate the lane's ECO at about 92
added cells, 20 of them flops, against the limit of 300. The figure of +147 for
``lane_coalesce`` is an upper bound, because ABC also rearranged logic that the
patch does not change. Scan flops, hold buffers and moved cells on the routed
database come on top.

Testbench and model
-------------------

One testbench and one reference model serve both revisions. The define
``AGU_ECO`` selects the ECO revision in ``model/agu_ref_pkg.sv``, which sets the
bank-group mapping and the idle close together. A define suits this better than
a plusarg, because the two revisions are built from different RTL anyway and the
model's constants are needed at elaboration.

Built without ``AGU_ECO``, the bench drives exactly the requests of the base
revision's own bench (commit ``5fd6828``), in the same cycles, in every run. So
the base revision's bench, mutant and coverage figures still hold. Every
difference of the ECO revision hangs on a constant that the define sets:

==================================== =============== =============== =====================================
constant                             base            ECO             used by
==================================== =============== =============== =====================================
``GROUP_STRIDE``                     256 bytes       4,096 bytes     walks that stay on one port
``PHASE_LINES``                      1               16              unit-stride streams of the lanes
``FILL_OFFSET``                      0               1,280 bytes     fill lines of the credits run
``LAST_FILL_OFFSET``                 ``0x1200``      ``0x1400``      last fill walk of the drain order case
``backpressure_others``              1,600 lines     380 lines       lanes 1 to 3 of the backpressure run
``BUSY_WINDOW``                      8 cycles        16 cycles       busy ports before a shortreset pulse
``line_still_open(n)``               always          ``n < 16``      ordering and ``idleclose``
==================================== =============== =============== =====================================

In the ECO revision the fill lines start 20 lines later to keep the long walks
off line A of the credits run, and the last fill walk starts 8 lines later so
that it does not meet the walk of 13 lines. The shortreset run counts a port as
busy over 16 cycles because one pulse found two ports quiet for 10 and 12
cycles in ongoing traffic. The ordering run expects the stored bytes where the
base revision returns a stale line.

We check this with ``make eco-stimulus``. It checks out the bench of
``5fd6828`` into a temporary worktree and builds it and the working tree's
bench on ``rtl/``, both with ``tests/stimulus_trace.sv`` bound into
``agu_top``. That module writes a line for every cycle in which one of these
changes:

* the AHB-Lite inputs, sampled on ``hclk``, which carry every descriptor write
  and PUSH;
* the engines' load ready and store beats, and the block's load valid and store
  ready;
* the credits and returns of the four scratchpad ports, with tag and data, and
  the block's request valid and return ready.

It also writes every edge of ``rst_n`` and ``hresetn`` with its time. Data is
written only with its valid. Each of the 12 runs of the bench and the 7
directed runs gives the same trace on both benches, and the same log apart from
the simulator's closing report. Built with ``AGU_ECO`` instead, the working
tree's bench differs from that of ``5fd6828`` in the first descriptor writes of
the credits, backpressure and shortreset runs, so the trace does see the ECO
revision's changes.

Two runs test the ECOs themselves. Each checks the revision that the model is
built for, so both also pass on the base revision.

=============== ===================================================================
run             what it checks
=============== ===================================================================
``xorgroups``   Lane 0 reads 64 lines in a row and lane 1 a walk of 64 lines four
                lines apart. Each port must take exactly the reads that the model
                maps to it, and the port model rejects any request on another
                port. Lanes 2 and 3 write 16 lines each and read them back, so
                every read is held and must follow its line's drain on the port
                of the line.
``idleclose``   Lane 0 walks a line Y and its neighbour one element a cycle.
                With 15 cycles between the hits of Y it is read once, with 16 it
                is read in each of 6 rounds, the second read 17 cycles after the
                first, and with 8 it stays open for 8 rounds. In the walk at 16,
                Y opens in the next table position each round and pushes out
                its neighbour in the fifth round, so it closes idle in every one
                of the 4 positions, whatever position the walk starts at. Lane 2
                then loads a line X after lane 3's store to it and stores done,
                once after at least 63 idle cycles and once after hitting
                another line for 2,000 cycles, and must get the stored bytes.
=============== ===================================================================

Sign-off configurations
-----------------------

The ECO revision has a sign-off configuration of its own at every level,
beside that of the base revision. Each includes the same locked limits file as
its base, so every limit and goal of the base revision holds for it too.

========= ============================== ============================== ================================ ===================================
level     configuration                  design file                    start of ``[frozen]``            ECO database
========= ============================== ============================== ================================ ===================================
lane      ``signoff/agu_lane_eco.toml``  ``designs/agu_lane_eco.json``  ``build/agu_lane/6_final.odb``   ``build/eco/agu_lane/6_final.odb``
merge     ``signoff/agu_merge_eco.toml`` ``designs/agu_merge_eco.json`` ``build/agu_merge/6_final.odb``  ``build/eco/agu_merge/6_final.odb``
top       ``signoff/agu_top_eco.toml``   ``designs/agu_top_eco.json``   ``build/agu_top/6_final.odb``    ``build/eco/agu_top/6_final.odb``
========= ============================== ============================== ================================ ===================================

The design files are those of the base revision with every RTL file taken from
the patched copy in ``build/eco/rtl``, so ``make eco-rtl`` must run first. The
bench sets ``AGU_ECO``. The extra bench sets it too and runs ``xorgroups`` and
``idleclose`` after the seven directed runs. The macro models are also read
from the copy. The GDS of each level sits beside its ECO database.

A partition's ``files.synth`` is its ECO synthesis from ``make
eco-synth-LEVEL`` (``build/eco/LEVEL/1_synth.v``), which is the resynthesized
RTL that equivalence compares the ECO netlist with. The top's own RTL is the
same in both revisions, so the top keeps the base revision's synthesized
netlist. The top reads the partitions from ``build/eco/views`` and
``build/eco/LEVEL/6_final.gds``, and its levels check reads the reports of the
partitions' whole runs in ``build/signoff/agu_lane_eco`` and
``build/signoff/agu_merge_eco``.

The start of each ``[frozen]`` table is the base revision's final database of
that level, as ``make`` rebuilds it. The tables keep what the ECO rules hold
fixed:

========= ==================================================================== ====================
level     kept                                                                 except
========= ==================================================================== ====================
lane      ports, pins, pin order, outline, clock tree                          ``*line_idle*``
merge     ports, pins, pin order, outline, clock tree
top       ports, logic, placement, clock tree, pins, pin order, outline
========= ==================================================================== ====================

The 20 idle-count flops of a lane are new sinks on existing leaves of ``clk``,
so the lane's clock tree is kept with them excepted. The layout ECO script must
therefore keep the RTL register names ``line_idle``, which equivalence also
prefers. The merge partition's ECO adds no flop, so its tree is kept whole. The
partitions do not keep their placement, because the ECO may move cells, and
they cannot keep their logic or netlist, because the ECO changes both. The top
takes no functional change, so it keeps its logic and placement and may only
resize cells or add buffers.

Each partition has one ECO goal, ``eco_cells_added_or_moved``, computed as
``cells_added + cells_moved`` from the frozen check, with a maximum of 300.
Resized cells are not counted, because the limit names cells added and moved.
The top has no such goal, since the limit applies per partition.

Note that signoff's bench check runs only the 12 runs of the design file. The
directed runs and the two ECO runs form the extra bench, which counts in
coverage and mutants.

Commands and results
--------------------

Every command ran with two threads or jobs, unless the table says otherwise.
No layout stage ran.

=================================================================== ============================================
command                                                             result
=================================================================== ============================================
``make eco-rtl``                                                    both patches apply with no offset or fuzz
``make eco-bench``                                                  21 of 21 runs pass on ``build/eco/rtl`` with
                                                                    ``AGU_ECO``: the 12 runs of the bench, the 7
                                                                    directed runs, ``xorgroups`` and
                                                                    ``idleclose``
``make eco-directed``                                               ``xorgroups`` and ``idleclose`` pass,
                                                                    ``idleclose`` in 3,697 cycles
``make eco-directed-base``                                          both ECO runs fail on the base RTL with
                                                                    ``AGU_ECO``, ``xorgroups`` on
                                                                    ``port 0 got line 0040404 of bank group 1``
                                                                    and ``idleclose`` on 3 errors (line 0040440
                                                                    read once in 6 rounds, and the stale bytes
                                                                    of lines 0048800 and 0048840)
``make eco-stimulus``                                               19 of 19 runs drive the block exactly as the
                                                                    bench of ``5fd6828`` does, and pass on both
                                                                    benches
``signoff run signoff/NAME.toml --only lock,design,bench``          PARTIAL with lock, design and bench passing
for ``agu_top``, ``agu_lane`` and ``agu_merge``                     for each level (16, 15 and 15 bench items),
                                                                    and the same for ``agu_lane`` after the
                                                                    change to ``idleclose``
``signoff validate signoff/NAME_eco.toml`` for each level           the keys, types and limits are valid
``signoff lock``                                                    ``LOCK PASS``, 0 of 3 locked files missing or
                                                                    changed
``signoff run signoff/NAME_eco.toml --only lock,design,bench``      PARTIAL with lock, design and bench passing
for each level                                                      for each level (14 design items, and 16, 15
                                                                    and 15 bench items for the top, lane and
                                                                    merge partition)
``signoff run signoff/NAME_eco.toml --only mutants,coverage``       PARTIAL with mutants and coverage passing
for each level                                                      for each level, as below
``signoff run signoff/agu_top_eco.toml --only bench,goals``         goals open, ``fail
                                                                    bench_strided_elements_per_lane_cycle:
                                                                    0.6348 (at least 1)``, which stands in
                                                                    ``signoff/pending``
``scripts/reset_xcheck.sh`` with the two ECO files                  PASS, no output unknown after reset
``scripts/read_latency.sh`` with the two ECO files                  PASS, 6 and 6 cycles against 7
``make eco-cells``                                                  the cell counts above
=================================================================== ============================================

In ``make eco-bench`` the ECO revision gives 271.47 GB/s in the workload run,
0.6348 elements a lane cycle in the strided run, 0.500 store beats a cycle,
13 cycles from HOLD to the first request and 6 cycles from return to load. The
bench checks of the ECO configurations print the same figures.

The function checks of the ECO configurations ran through ``make
eco-signoff-function``, which runs the levels one after another with ``-j 2``.
It took 4,683 s while place-and-route runs shared the machine. The time column
is that of the mutants check.

========= ==================== ==================== ================ ================ ========
level     lines                branches             mutants, all     mutants, control time
========= ==================== ==================== ================ ================ ========
lane      387 of 387 (100%)    246 of 246 (100%)    27 of 30 (90%)   17 of 20 (85%)   1,392 s
merge     319 of 319 (100%)    115 of 115 (100%)    30 of 30 (100%)  16 of 20 (80%)   1,302 s
top       1,011 of 1,016       487 of 490 (99.4%)   28 of 30 (93.3%) 19 of 20 (95%)   1,982 s
          (99.5%)
========= ==================== ==================== ================ ================ ========

The bars are 90% for lines and branches, 85% of all mutants and 70% of those
in control logic. The lines and branches that the top's runs miss are in
``top_ahb.v`` line 134 and ``top_descq.v`` lines 133 and 142, which the patches
do not touch. Most survivors lie outside the ECO logic (clock gate resets, the
staging buffer, the coalescer's victim and slot choice, the merge partition's
entry ages and arbiter, a store rotator constant). None is in the ECO logic.

Lane mutant 108 holds ``allocate_here | line_hit[line]`` at 1 for table
position 3, so that count always restarts and the line never closes when idle.
It survived while the walk at 16 cycles of ``idleclose`` had 3 rounds. There Y
started in position 2 and closed idle only in positions 2 and 0, while its
neighbour held position 3 and was hit in every round. The same mutant at
position 2 (mutant 27) was caught. With 6 rounds, Y closes idle in all four
positions, and ``idleclose`` catches mutant 108 with ``line 0040440 was read 5
times in 6 rounds with 16 cycles between its hits, the model gives 6``. The run
grows by 3 rounds of 17 cycles and still takes about a second.

========================================= ================ ================ ==================
lane mutants check                        all              control          mutant 108
========================================= ================ ================ ==================
3 rounds (``--only mutants``, 719 s)      27 of 30 (90%)   16 of 20 (80%)   survived
6 rounds (``make eco-signoff-function``)  27 of 30 (90%)   17 of 20 (85%)   caught
========================================= ================ ================ ==================

Both ran with ``-j 2`` and the same draw. Mutant 108 is in the control draw, so
only that figure moves.

In the merge partition, the one mutant drawn in ``merge_bank_select`` (an
inverted ``line_addr[1] ^ line_addr[3]``) is caught by the latency run.

CI runs ``make eco-rtl`` and the lock, design and bench checks of the three ECO
configurations, one level after another with one job each, beside the other
groups of ``make test``. Alone on this machine that group took 654 s (about
3.5 minutes a level, mostly the Verilator build of the bench). The base
revision's function checks run beside it and include mutants, which took 991 to
1,731 s a level here for the ECO revision, so the group should add about 11
minutes of one core and little or no wall time. A full ``make test`` was not
run to confirm this. The ECO configurations' mutants and coverage run
outside CI, because they would add about 60 minutes of two jobs.

What was not run
----------------

* A whole ``signoff run`` of an ECO configuration. It would fail on every check
  that reads the ECO database, its netlist, parasitics, views or GDS, and on
  the frozen check, since no ECO script has written ``build/eco/LEVEL/6_final``
  yet. The start databases ``build/LEVEL/6_final.odb`` are also absent from this
  build folder. No pending rows stand for these checks, so that a whole run
  says FAIL until the layout ECO exists.
* Mutants and coverage were not run again on the base revision, because its RTL
  and its stimulus are unchanged.
* Gate-level simulation of the ECO netlists was not run.
* The scan shift simulation, the merge comparison and the line copy check were
  not run on the ECO copy.
* There is no layout ECO yet. No ECO script ran on a routed database, so there
  is no count of cells added and moved there, no equivalence check of the ECO
  netlists against the patched RTL, and no sign-off of the partitions or the top
  in the ECO revision. Every cell figure above is from synthesis.
* ``make signoff`` does not run the ECO configurations yet.

Open items
----------

* The port rates of ECO 1 under contention (205.08 GB/s with lanes one line
  apart, 0.732 lines a cycle after a stall, 0.6348 elements a lane cycle on
  transposed walks) need the scratchpad team's approval of the mapping. The
  strided figure misses the top's goal of 1.0 in ``agu_top_eco``, and stands in
  ``signoff/pending`` under ``agu_top_eco:goals:bench_strided_elements_per_lane_cycle``.
* The layout ECO script for each level. It must write
  ``build/eco/LEVEL/6_final.odb`` and its GDS from the base revision's final
  database, keep the register names ``line_idle`` for the new flops, and write
  the partitions' views into ``build/eco/views`` for the top.
* The fixed macros and power grid of a partition are not held by ``[frozen]``,
  because keeping the placement would also forbid the moves that the ECO may
  make.
* ``make signoff`` must rebuild the ECO revision and run its three
  configurations once the layout ECO exists.
