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

Every command in this table ran with two threads or jobs, unless the table
says otherwise. The layout ECO and its trial runs are described in the next
section.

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

Layout ECO
----------

Each ECO is a script on its partition's final database of the base
revision, ``build/LEVEL/6_final.odb``, which is also the start of the
``[frozen]`` table in ``signoff/LEVEL_eco.toml``. The targets build the ECO
revision's files where its configuration reads them:

======================== ======================================================================
target                   writes
======================== ======================================================================
``eco-layout-LEVEL``     ``build/eco/LEVEL/5_6_eco.odb``, its netlist ``5_6_eco.v``, the chain
                         record ``scan_chains.txt`` and ``5_6_eco.summary`` with the cell counts
``eco-final-LEVEL``      ``build/eco/LEVEL/6_final.odb``, ``.v``, ``.spef``, ``.def`` and
                         ``.gds``, from the flow's own final stage and GDS script
``eco-views-LEVEL``      ``build/eco/views/LEVEL``, the abstract, timing models, netlist,
                         parasitics, constraints and GDS that ``agu_top_eco`` reads
======================== ======================================================================

Each target also makes those above it in the table, and ``make
eco-synth-LEVEL`` makes ``build/eco/LEVEL/1_synth.v``, the netlist that
equivalence compares with. These goals read the base's final database but
never build it or rewrite the base revision's stamps, so the base level's
final stage must come first. The stage stops when that database is missing
and runs again whenever its checksum changes. ``make signoff`` runs the
partitions' ECO after the base revision's layout and sign-off, and then the
three ECO configurations. No CI step runs these targets. For a trial,
``ECO_SOURCE_DB`` names another database, and one without detailed wires
is routed only globally.

Both scripts share a start and a finish (``flow/eco/start.tcl`` and
``flow/eco/finish.tcl``), with the limits and settings of each level in
``flow/LEVEL/eco.tcl``:

* The start loads the database with both corners and the layout
  constraints and removes the fillers, which the ECO revision's final stage
  places again. It records every other cell's master and place and every
  net's pins, and makes a global route in the session. It times the design
  on that route's estimate and turns the route incremental. The detailed
  wires are left as they are.
* The level script finds its objects by query, makes the new cells and nets,
  and puts each new cell on a cell of the base beside its loads or drivers.
* The finish legalizes with every cell of the base LOCKED, so that only new
  cells move. A new flop joins the clock leaf of the nearest ungated register
  of the changed unit (``eco_units``), at most five new flops a leaf, and
  enters a scan chain ahead of a register of the same leaf, from which it
  takes the shift enable. No chain is added, and the chains are traced
  again into ``scan_chains.txt``.
* The new nets are then routed globally and repaired on that route's
  estimate (``repair_design`` and a setup repair that only buffers), with
  every net of the base that the ECO leaves alone held dont_touch. The new
  cells, and any driver that the repair resized, are legalized again.
* Cells added, moved, resized and removed are counted against
  ``eco_cell_limit`` (300), and the stage stops above it. Nets whose pins
  changed and the nets of new cells lose their wires, the incremental global
  route takes them, and the detailed route runs to pass 20
  (``eco_route_end_iter``), followed by the antenna check.
* The report gives timing before and after on the global route's estimate,
  at SS for setup and FF for hold, and the worst paths through the new cells
  in ``5_6_eco_paths.rpt``.

Lane
~~~~

Synthesis keeps the names of registers (``u_coalesce/line_valid[0]$_SDFFE_PN0P_``)
but not of the logic between them, so the lane script finds its objects as
follows.

=============================== ================================================================
object                          found as
=============================== ================================================================
``line_valid``, ``victim``,     registers of ``u_coalesce`` by name, which give 4 lines, 2 victim
``line_tag``                    bits and 26 tag bits a line
idle count registers            registers of ``lane_coalesce`` in the ECO netlist that the
                                database lacks, 5 a line, named as there
                                (``line_idle[0][0]$_SDFF_PP1_``) so that equivalence pairs them
``load_go``, ``alloc``          the nets ``queue_push`` and ``alloc``, which must be driven from
                                ``u_coalesce``
``match[line]``                 the net of ``u_coalesce`` with the smallest fan-in that reaches
                                all 26 tag bits of the line and its ``line_valid``, and no
                                register of another position. Its polarity follows from
                                ``line_valid`` held at 0 by case analysis. Here it is the
                                inverted output of the tag compare's last NAND2
                                (``u_coalesce/_1518_`` for line 0).
=============================== ================================================================

The search follows buffers and inverters outside ``u_coalesce`` as well.
The base's routed repairs place some of theirs at the lane's top level, and
one of them (``wire15457``, a BUFx2 on ``line_tag[3][25]``) cut line 3's
compare off from a tag bit, so that the first run on the final database
stopped with FLW-0614.

Each line then takes 22 cells, and two inverters of the victim bits serve
every line. The count flops are the scan twins (``SDFHx1``) and give only QN,
so the count logic works on the inverted bits.

====================================================== ================================ =====
function                                               cells                            count
====================================================== ================================ =====
allocation of this position (``alloc & victim == n``)  AND2 of the victim bits           1
``match`` made true                                    INV                               1
``restart = alloc & here | load_go & match``           AO22                              1
idle count                                             SDFHx1                            5
next count (``restart ? 1 : count + 1``)               NOR2, NOR3, NOR2, AND2 for the   13
                                                       carries, OR2 for bit 0, XNOR2 or
                                                       XOR2 and NOR2 for bits 1 to 4
idle close                                             OA31 ahead of ``line_valid.D``    1
====================================================== ================================ =====

The idle close masks the base's next state of ``line_valid`` as
``D & (~line_valid | ~count[4] | restart)``, which equals the patched RTL,
because allocation restarts the count and wins over every close. The lane
therefore gains 4 x 22 + 2 = 90 cells, 20 of them flops, against the estimate
of 92 from synthesis. The five flops of a count share a leaf, because the
count's own paths are short.

Merge partition
~~~~~~~~~~~~~~~

``merge_bank_select`` is a module of its own in both netlists, and the ECO
synthesis maps each of its five instances to four XNOR2 cells. The merge
script copies those cells from the ECO netlist. The flat database has lost
the module's ports, and in the base revision its group is the same net as
``line_addr[1:0]``, so ``flow/eco/module_ports.tcl`` queries the hierarchical
ECO netlist in OpenSTA for each instance's cells and for the leaf pins beyond
each port bit, which are the drivers of its address and the loads of its
group. Every other module is the same in both netlists, so these pins name
cells of the database.

* The cells stand by the drivers of the six address bits that they read and
  take the copy of each bit in its buffer tree nearest to them, so that the
  address nets, which also feed the tag compares, gain only short stubs.
  Cells of the check fence join its group. Placed at their loads instead, on
  a copy of ``4_cts``, the stubs slowed ``u_in/in_addr[80]`` to the
  pipeline's clock gates from -183.5 to -293.0 ps.
* Each base group load must reach the root of its base bit
  (``eco_base_group``, which is ``line_addr[1:0]``) through buffers. A load
  whose pins repair swapped is found on its other input, and the stage stops
  on any other mismatch. The buffers between root and load are copied behind
  the new group, so that the 128 D pins of the entries' group registers in
  ``u_pending`` keep the drive that repair built for them.
* A clone that repair made and that reads a group bit's root is reported,
  because the query cannot tell whether it is a group load. None was found.

Lane on its final database
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's ECO has run on the base revision's signed-off final database
(``runs/eco_layout_b.rst``) with ``make THREADS=4 eco-views-agu_lane``. The
stage removed 224,896 fillers, added 90 cells, 20 of them flops, and moved
or resized none. Its detailed route ended with no marker after seven passes
and no antenna violation. The sign-off figures, with extracted parasitics:

=================================== =================== ===================
figure                              base                ECO
=================================== =================== ===================
cells added / moved (frozen check)                      90 / 0, limit 300
setup at SS                         +3.6 ps             +3.5 ps
hold at FF                          +1.4 ps             +0.8 ps
hold at TT                          +16.4 ps            +16.4 ps
clock slew at TT, worst             51.6 ps             51.6 ps
scan shift, 8 chains                8,874 flops, PASS   8,894 flops, PASS
=================================== =================== ===================

The frozen check counts the same 90 cells as the stage, so the fillers that
the stage removes and the final stage places again are not counted.
``signoff run signoff/agu_lane_eco.toml -j 2`` passed 29 checks, frozen,
equiv, rtl, slack, clocks and goals among them, and ended ``SIGNOFF FAIL``
on ``record`` alone, because ``runs/signoff.csv`` had no row for
``agu_lane_eco``. The same run with ``--record`` wrote that row and gave
``SIGNOFF PASS agu_lane_eco`` (29 passed), so the lane of the ECO revision
is signed off (``runs/eco_layout_b.rst``).

The stage needs about 20 GB at four threads on the lane, and its detailed
route took 25 of its 34 minutes.

Trials on earlier databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the final databases existed, the stage ran on copies of earlier
ones in ``build/eco/LEVEL/source``, at four threads
(``runs/eco_layout_a.rst``). None of these copies holds fillers. The
detailed routes (``5_2_route``) are the only routed databases among them,
the lane's without markers and the merge partition's with 26. Their runs are
the whole stage, detailed route included. The lane's trial on its global
route ran with the scripts of commit ``8e3f315``, before the repair of the
new nets, and the other runs with those of commit ``0ccc63e``.

===== ==================== ======== ===== ===== ======= ===== ====== ========== ====================
level source copy          detailed cells cells cells   flops nets   markers    runtime
                           route    added moved resized       routed after the
                                                              again  route
===== ==================== ======== ===== ===== ======= ===== ====== ========== ====================
lane  ``5_1_route_global`` no       90    0     0       20    116               2 min
lane  ``5_2_route``        yes      90    0     0       20    116    0          46 min
merge ``5_1_route_global`` no       59    0     0       0     105               13 min
merge ``5_2_route``        yes      54    0     2       0     100    unfinished stopped after 80 min
===== ==================== ======== ===== ===== ======= ===== ====== ========== ====================

No cell of the base moved in any run. On the merge partition's global route
the 59 cells are the 20 XNOR2 cells, 20 copied buffers, 6 buffers of
``repair_design`` on 3 group nets and 13 of the setup repair. On its detailed
route ``repair_design`` added 14 buffers on 8 nets and resized two drivers of
address bits that feed the new cells. The lane's detailed route started from
490 markers after its first pass, where new cells stood on wires of the
base, had 116 and 94 after the next two and ended clean, with no antenna
violation.
The merge partition's detailed route started from 3,250 markers after its
first pass and stood at 2,534 halfway through its second. It was stopped with
its session, so that run saved no database, and its timing after the ECO was
not reached.

Timing on the global route's estimate, before and after the ECO in the same
session, at SS for setup and FF for hold:

===== ==================== ===================== ================= ===================== ==================
level source copy          setup WNS             setup TNS         hold WNS              through new cells,
                                                                                         setup / hold
===== ==================== ===================== ================= ===================== ==================
lane  ``5_1_route_global`` -8.0, -8.0 ps         -0.009, -0.009 ns -8.6, -8.6 ps         +157.2 / +22.2 ps
lane  ``5_2_route``        +32.2, +32.2 ps       0, 0              -31.7, -31.7 ps       +223.3 / +22.3 ps
merge ``5_1_route_global`` -69.9, -69.9 ps       -1.133, -1.133 ns -26.2, -26.2 ps       +48.6 / +32.8 ps
merge ``5_2_route``        +45.2 ps, not reached 0, not reached    -37.2 ps, not reached
===== ==================== ===================== ================= ===================== ==================

The misses are the base's own, since these databases come before the base's
routed repair stages, and no path through a new cell fails. In the merge
partition the slowest paths through new cells run from ``u_check/apply_addr``
through both XNOR2 cells and the copied tree to the group registers of
``u_pending``. Before the repair of the new nets they missed by 38.2 ps.

On the lane's routed ECO we also ran the final stage, and the same stage on
the source copy for the base, both with fill and extracted parasitics:

=================== ========= ========= ======== ==================
lane database       setup WNS setup TNS hold WNS through new cells,
                                                 setup / hold
=================== ========= ========= ======== ==================
base, ``5_2_route`` -42.4 ps  -1.504 ns +1.3 ps
ECO, ``5_6_eco``    -42.3 ps  -1.363 ns +1.3 ps  +153.3 / +22.4 ps
=================== ========= ========= ======== ==================

The worst path of both is ``u_staging/line_bypass`` to
``u_load_rotate/first_data[402]``, which the base's routed repair stages
close. The ECO database has the same 61 pins over the slew limit as the
base at this stage, none on a new net. The scan chain 6 now holds 1,129
flops and the others 1,109 or 1,110.

Checks of the ECO databases, made before the ECO configurations existed,
through the base configuration with its build folder set to ``build/eco``:

================================================================================ =================================================
command                                                                          result
================================================================================ =================================================
``signoff run signoff/agu_lane.toml --only equiv -D rev=eco -D build=build/eco`` PASS, 6 of 6 items, compared with ``scan_en = 0``
the same with ``-D build`` on a folder that holds the ECO synthesis and a trial  PASS, 6 of 6 items on each
database as ``6_final.odb``: the lane on its global route, the merge partition
on its clock tree and on its global route
``scripts/scan_shift.sh`` on the lane's ECO of its global route and on its       8 chains, 8,894 flops, PASS
routed ``6_final``
================================================================================ =================================================

What was not run
----------------

* The merge partition's layout ECO on its final database, which does not
  exist yet, and the whole ``signoff run`` of ``agu_merge_eco`` and
  ``agu_top_eco``.
* Mutants and coverage were not run again on the base revision, because its RTL
  and its stimulus are unchanged.
* Gate-level simulation of the merge partition's ECO netlist. That of the
  lane passed within its sign-off run.
* The merge comparison and the line copy check were not run on the ECO copy.
* ``make utilization`` and ``make vt-share`` on the lane's ECO database.
* The ECO steps of ``make signoff`` have not run as a whole.

Open items
----------

* The port rates of ECO 1 under contention (205.08 GB/s with lanes one line
  apart, 0.732 lines a cycle after a stall, 0.6348 elements a lane cycle on
  transposed walks) need the scratchpad team's approval of the mapping. The
  strided figure misses the top's goal of 1.0 in ``agu_top_eco``, and stands in
  ``signoff/pending`` under ``agu_top_eco:goals:bench_strided_elements_per_lane_cycle``.
* The merge partition's layout ECO on its final database, its views and its
  sign-off. Its detailed route of the ECO took 29 minutes and 33 GB for its
  first pass at four threads on an early copy, so it must not share the
  machine with another large job.
* The top has no layout ECO script, so ``build/eco/agu_top/6_final.odb`` is
  not made and ``agu_top_eco`` fails in ``make signoff``.
* The fixed macros and power grid of a partition are not held by ``[frozen]``,
  because keeping the placement would also forbid the moves that the ECO may
  make.
