Bawku-AGU plan
==============

Bawku-AGU is the strided tensor-access aggregator of one compute cluster. Four
lanes turn descriptors into element streams for the tensor engines on the
north side, and one merge partition turns the lanes' line requests into traffic
on four scratchpad bank-group ports on the south side. An AHB-Lite slave on the
west side loads the descriptors. The chip carries 16 copies, one per cluster.
The design is in ASAP7 with a core clock of 1.06 GHz (943 ps) and a fabric
clock of 500 MHz.

The ports, registers, descriptor format and ordering outcomes are specified in
``doc/interface.rst``, the model-checked merge protocol in ``doc/ordering.rst``
and the constraints in ``doc/timing.rst``. This note covers the structure,
pipelines, rates, clocks and resets, test, floorplan and power grid.

We harden the design in three levels. The estimates are the figures the plan
was drawn to. The measured counts are synthesis counts without the macros.

================= ============== ============================ ========= ============ ===========================================
level             module         instances                    estimated measured     macros
================= ============== ============================ ========= ============ ===========================================
lane partition    ``agu_lane``   ``u_lane0`` to ``u_lane3``   23,000    47,723 each  two ``fakeram7_64x256`` each
merge partition   ``agu_merge``  ``u_merge``                  18,000    51,402       two ``fakeram7_64x256``, one ``fakeregfile_64x64``
top               ``agu_top``    one                          12,000    17,852 own   one ``fakeram7_64x256``
================= ============== ============================ ========= ============ ===========================================

The lane figure is at ``OPEN_LINES`` = 4 (``runs/sizing.rst``), the merge
figure is the RTL of ``90a581d``, and the top figure is its own logic at
``c06f4ae`` (``runs/top_floorplan.rst``). The block comes to about 260,000
cells and 12 macros, against the 122,000 cells planned.

Every level is far above its estimate, the lane by 2.1 times, the merge
partition by 2.9 and the top by 1.5. The cells sit in a few units:

* In the lane, the load rotator (13,990 cells), the staging unit (11,887) and
  the store rotator (8,522) hold 71% of the cells at 8 open lines. The staging
  unit includes the four-line bypass FIFO (2,048 data flops), which was added
  after the estimate.
* In the merge partition's first RTL (60,031 cells, ``runs/merge_place_a.rst``)
  the pending entries took 21,734 cells, the same-line check with its tag
  compare 17,923, the input registers 7,461 and each arbiter about 3,060. The
  timing and area pass of ``90a581d`` removed 8,629 cells. Its split by unit
  was not recorded.
* In the top, the crossbar takes 12,584 of the 17,852 cells and the AHB-Lite
  slave 2,993, most of them its ``DESC`` staging words (896 flops).

``OPEN_LINES`` was accepted from 4 to 12 and is set to 4 (``3f77f63``), the
setting nearest the lane's estimate. It moves the lane by only about 200 cells
a line (47,723 at 4, 49,304 at 12), so no setting brings the lane near 23,000.
At 4 open lines the transposed walks of the strided run still deliver 1.0000
element a lane cycle in the testbench. A tile of 8 rows evicts each line
before its column comes back to it, though, so every element opens its own
line and the lane makes 6.9 times as many line requests (1,536 instead of 224
a lane). The testbench scratchpad takes every request, so what those reads
cost under port contention has not been measured.

Units
-----

Lane partition
~~~~~~~~~~~~~~

* ``lane_desc`` takes descriptors from the top as four 64-bit beats and holds
  the active descriptor and the next one. It checks each descriptor against the
  rules in ``doc/interface.rst`` before the address generator starts it.
* ``lane_addrgen`` runs the four-level loop nest with signed 32-bit strides,
  modulo index wrap, a power-of-two wrap window on the offset and an optional
  exchange of two indices for transposed walks, following "Address Generation
  Unit as Accelerator Block in DSP", section IV and Table I. It produces one
  element a cycle, or one 64-byte beat a cycle at unit stride.
* ``lane_coalesce`` compares each element's line address with the open lines
  and allocates a staging slot on a miss. Match, allocation and the update of
  the open-line state complete in one cycle, so the next element sees them.
  A miss sends one line request at once, carrying the byte mask of the element
  or beat that opened the line. Hits send nothing. Allocations take the
  positions of the open-line table in turn, so ``OPEN_LINES`` new lines close
  every older one. In the base revision a line closes when it is evicted or
  when the lane stores to it.
* ``lane_staging`` holds 64 line slots in two ``fakeram7_64x256`` that are
  addressed separately. A slot keeps one 32-byte half in each macro, and the
  halves are swapped on odd slots. Slot tags and states are in flops. Every
  returned line is written to its slot, including lines that also bypass,
  because an open line can be hit again later.
* The bypass path carries a returned line straight to the load rotator when it
  is the next line the load stream needs. A four-line flop FIFO on this path
  absorbs short stalls of the load stream (see Rates).
* ``lane_load_rotate`` is a 512-bit byte rotator in two stages of three mux
  levels. Its second stage merges with the previous line for unaligned
  unit-stride beats.
* ``lane_store_rotate`` aligns store beats to their line offsets and forms the
  byte masks. An unaligned beat leaves as two partial writes, lower line first.
* ``lane_req`` drives the request link to the merge partition, one read or one
  partial write a cycle, in program order.

A lane never refuses a return. One slow lane would otherwise stall the
crossbar for the other three, so returns always win access to the staging
macros.

Merge partition
~~~~~~~~~~~~~~~

* ``merge_in`` registers the four lane links. It takes up to one request from
  each lane a cycle, but at most one partial write every two cycles for the
  whole partition. Each lane address is registered five times, once for the
  slots and the admission and four times for the compare (``check_addr``,
  4 x 104 bits). Each copy serves 16 entries, so that it can stand among them.
* ``merge_check`` compares up to four requests a cycle with the 64 pending tags
  in a single cycle. A read that hits a pending line is held until that line
  has drained on its port. A write is admitted only while a free entry exists,
  so the compare reaches neither admission nor the links' ready (``90a581d``).
* ``merge_pending`` holds 64 entries. Bytes 0 to 31 of the data are in one
  ``fakeram7_64x256`` and bytes 32 to 63 in the other. Byte-valid masks are in
  the ``fakeregfile_64x64``, which has a bit write mask. Tags, bank groups and
  states are in flops. The drain's line is read by entry number from a second
  copy of the tags in ``merge_lines``, so that the tags of the compare feed
  nothing else (``runs/merge_rtl_b.rst``).
* ``merge_bank_select`` maps a line address to its bank group. It is a single
  module, instanced in the check and in each arbiter, so that ECO 1 changes one
  place.
* ``merge_arb`` picks one request a cycle for each port among new reads,
  released reads and drains, and keeps the port's credit count. The drain is
  chosen in three registered steps beside the pending entries and granted
  there, so no grant feeds the choice (``doc/ordering.rst``). The first merge
  RTL closed this loop in one cycle and missed timing by 1,447 ps
  (``runs/merge_place_a.rst``).

Top
~~~

* ``top_ahb`` is the AHB-Lite slave and the fabric-side registers, on ``hclk``.
  Its read select is registered as one flop per staging word in the address
  phase, so ``ahb_hrdata`` does not fan out from the lane and word bits.
* ``top_cdc`` carries register accesses and descriptors between ``hclk`` and
  ``clk``.
* ``top_descq`` keeps 64 descriptors of 256 bits in one ``fakeram7_64x256``, as
  four rings of 16 (one per lane), and dispatches them over the 64-bit
  descriptor links.
* ``top_xbar`` is the 4x4 read-return crossbar. It routes a return by tag bits
  7:6 to the lane, and the lane writes it to the slot in bits 5:0. It keeps
  one return register per port, with ready from the registered grant.
* ``top_reset`` holds the reset synchronizers for both domains and the
  registered copies of the core reset.

Memories, clock gates and synchronizers are instanced only through
``agu_sram_64x256``, ``agu_regfile_64x64``, ``agu_clock_gate`` and
``agu_sync``. The ``fakeram7_64x256`` and ``fakeregfile_64x64`` models are our
own, because the kit provides a stub for one and a model with different ports
for the other. Their timing view is typical-only, so every slack and power
figure through a macro is an estimate.

Pipelines
---------

A read without contention takes at most 7 cycles from address generation to
``sp{g}_req_valid``, and at most 7 cycles from its return at ``sp{g}_rsp_*``
to ``te{l}_ld_valid``. In the tables, cycle n is the cycle in which the output
of the named register is valid.

===== ============================================ ===============
cycle request path                                 placed in
===== ============================================ ===============
1     address generator output register            lane
2     coalescer match and allocate, slot taken     lane
3     lane request register                        lane, south edge
4     merge input register                         merge, north edge
5     same-line check                              merge
6     port arbitration and credit                  merge
7     port output register                         merge, south edge
===== ============================================ ===============

===== ============================================ ===============
cycle return path                                  placed in
===== ============================================ ===============
1     port return register                         top, crossbar band
2     crossbar output register                     top, crossbar band below the lane
3     lane return register                         lane, south edge
4     bypass FIFO head or staging write            lane
5     rotator first stage                          lane
6     rotator second stage and unaligned merge     lane
7     lane load output register                    lane, north edge
===== ============================================ ===============

The tables are limits. The measured latencies are:

* A return reaches ``te{l}_ld_valid`` 6 cycles after its transfer at the port,
  one inside the limit (``+test=latency``).
* In the merge RTL of ``90a581d`` a read reaches ``sp{g}_req_valid`` 4 cycles
  after its transfer on the lane link, as cycles 4 to 7 of the request path
  allow.
* The first read of a lane released by hold reaches the request link
  (``req_valid`` of the lane partition) 4 cycles after ``hold`` falls, so
  cycles 1 to 3 can be checked at the lane partition's ports. At the top the
  latency run measures the first request 13 cycles after the ``HOLD`` write,
  which includes the crossing into ``clk``.

A line read back from staging enters the return path at cycle 4 in place of the
bypass. The request path has no spare cycle, so a register added there must be
paid for by merging two stages. The return path has one to spare in the
measured RTL. No port output depends on a port input in the
same cycle, because the port budgets leave no time for it, so every ready and
every valid comes from a register.

Rates
-----

========================== ================================== =============================================
stream                     rate                               reached by
========================== ================================== =============================================
unit-stride load           one 64-byte line a cycle per lane, bypass and four-line bypass FIFO, one
                           271 GB/s for four lanes            request a cycle per port
strided load               one element a cycle per lane       separately addressed staging macros, run-ahead
stores                     one partial write every two cycles merge data macros without byte enables
                           for the block
========================== ================================== =============================================

The testbench reaches all three rates in ``signoff run signoff/agu_top.toml
--only design,bench``: 271.47 GB/s in ``+test=workload``, 1.0000 element a lane
cycle in ``+test=strided`` and 0.5 store beats a cycle for a lone storing lane
in ``+test=stores``.

Four lanes moving one line each per cycle give 4 x 64 B x 1.06 GHz = 271 GB/s.
This needs the four streams to fall on four different bank groups, because each
port takes one request a cycle. The base mapping uses line address bits 1:0,
so unit-stride streams started on different groups stay apart.

Unit stride rests on the bypass. The staging pair gives 512 bits a cycle, and a
line written and another read in the same cycle would need 1,024. At full rate
every returned line is written and the stream is fed from the bypass, so no
staging read is needed.

When the load stream stalls, returns keep arriving, because a lane never
refuses one. Up to four of them wait in the bypass FIFO. The coalescer then
stops requesting for as many cycles as the FIFO holds lines, which opens a gap
in the returns one round trip later in which the FIFO empties. A longer stall
makes the lane fall back to the staging macros, and the coalescer then pauses
until the lines staged during the stall have been read back, so returns arrive
in stream order again. This issue pause serves unit-stride loads only.

The FIFO absorbs a unit-stride stall of up to three cycles, so that it costs
its own length, unless another stall came within one round trip before it
(the scratchpad latency and about 14 cycles). Stalls that close together can
add up past the FIFO, and the staging read-back then costs about twice the
scratchpad latency and 13 cycles more. On a strided load that opens a line
for every element (a transposed fp32 walk), a stall of 2 to 48 cycles costs
about 30 to 90 cycles at a scratchpad latency of 6 cycles, and a longer one
its own length and up to about 100 cycles more.

Strided loads reach one element a cycle because the two staging macros are
addressed separately. An element read uses the macro that holds its half of the
slot, and a returning line is written as two halves in cycles in which the
element reads leave the other macro free. Returns win any conflict. A transposed
fp32 walk over 8 open lines needs 128 element reads and 16 half-line writes a
tile, which two macros serve at one access each per cycle. The address
generator and coalescer run ahead of the element stream by up to the 64 staging
slots, so each line is fetched once while open and its round trip is hidden.
A transposed tile with more rows than open lines is the exception. Its lines
are evicted before their column comes back, so it fetches a line for every
element, as at the chosen 4 open lines (see the level table).

Strided descriptors are limited so that an element never needs two macro reads.
Element sizes are powers of two from 1 to 32 bytes, and the base, the four
strides and the wrap window must all be multiples of the element size. An
element then lies within one line and within one 32-byte half. A descriptor that
breaks these rules moves no data, sets the lane's error flag, and the lane goes
on with its next descriptor.

The 64 slots cover a round trip of up to 64 cycles at full rate. The block's
own pipelines take 14 of them, which leaves about 50 cycles for the scratchpad.
Each port starts with 32 credits, so a credit must be back in use 32 cycles
after the request that spent it. The block's own credit loop takes 3 of those
cycles, so full rate needs a credit pulse within 29 cycles of the cycle in
which its request is on ``sp{g}_req_valid``.

Stores are limited by the pending buffer. The data macros have no byte enables,
so a write into a new entry takes one data access, a write merged into a
pending entry takes two (read, then write), and a drain takes one. Over the
life of an entry this comes to about two accesses for each partial write, so
the partition accepts one every two cycles, for all four lanes together.

Ordering
--------

The merge partition decides all ordering between lanes and the scratchpad. The
outcomes are listed in ``doc/interface.rst`` and the protocol is checked by two
Murphi models (``model/murphi/messages.m`` and ``model/murphi/merge_pipe.m``,
run by ``make model``), whose results and limits are in ``doc/ordering.rst``.
The rules are:

* Within a lane, reads and writes reach the merge partition in program order.
* A read of a line with a pending write is held until that write has left on
  the same port. The scratchpad executes each port in order, so the read
  returns the written bytes.
* A write never merges into an entry on which a read is held. It opens a second
  entry for the line, so the held read does not see a later write.
* A drain never leaves ahead of an older read of its line that waits on the
  same port, whether that read is held or waits for a credit.
* Pending entries drain by the rule at the end of ``doc/interface.rst``, so
  every accepted write reaches the scratchpad in bounded time once credits
  return.
* Between lanes no order is promised without a barrier in software.

An expired entry is a first-class drain. A port grants reads and first-class
drains in turn while both wait, and in the drains' turn it keeps its last
credit for a waiting first-class drain of its group, so reads add at most a
cycle to each drain. Entries with a held read and expired
entries are chosen ahead of entries that are first class only because 48 or
more are in use, and among themselves by the timer ticks they have been open,
so writes that keep the buffer full do not lengthen it either. We count it
from the cycle X in which the write enters the merge partition's input
register to the cycle in which it shows on ``sp{g}_req_valid``, while every
port has a credit:

* The write is admitted in X+1 and takes or merges into its entry in the apply
  cycle X+2. That entry was allocated in X+2 or earlier.
* The timer ticks every 64 cycles, and an entry expires at the second tick
  after its allocation (the first, when it is allocated in a tick cycle). The
  entry has therefore expired by cycle X+130, which is reached when it is
  allocated in X+2 just after a tick. We call that tick T.
* From T on, another entry is chosen ahead of the write's entry only if it has
  a held read or has expired, and its tick count is in the same pair of the
  drain order or a higher one. Until tick T+6 every such entry was allocated
  by tick T, and a drained entry that is allocated again starts from zero
  ticks, so at most 63 drains go ahead of the write's entry. A later entry
  can first reach its pair at T+6, when it has been open across 6 ticks and
  the write's entry across 7.
* A drain leaves at least every fifth cycle. Writes reserve at most every
  other data macro cycle, and the presented drain is held across a reserved
  cycle. A first-class drain gives way to at most one read on its port,
  because the read hands the turn back, and is held across that cycle too.
  The read's cycle makes its group skip one pick, so the next drain of the
  group is presented at most 5 cycles after this one was. The 63 drains take
  at most 315 cycles, less than the 384 cycles to T+6.
* The three steps of the drain choice and the arbitration and port output
  registers take 5 more cycles.
* An entry that expires while it passes through the choice as an ordinary
  drain loses that offer, its group skips one pick, and it is chosen again, at
  most 3 more cycles.

A write therefore reaches its port at most 453 cycles (130 + 315 + 5 + 3)
after it enters the input register, with any number of lanes writing and the
buffer full, however long reads of other lines go on. When no other entry has
a held read or has expired, no drain goes ahead of it, and with a read and a
reserved cycle ahead of it the bound is 140 cycles. A port without a credit
holds its drains until credits return. Every entry chosen ahead of the write's
entry from then on was allocated by the next tick, so the same count gives at
most 323 cycles once the ports have credits again. Older requests of its own
line go first. Its predecessor entry is one of the 63. A read of its line that
was in a read slot when the entry was allocated adds the time it takes to
leave on the port. Released reads go oldest first, and a released read waits
for at most 7 older ones. New reads go by lane in turn, the older slot of a
lane first, so at most 7 other new reads go ahead of a new read. Released and
new reads take turns while both wait, so at most one read of the other kind
goes before each of these grants and before the read's own, and at most 15
other reads go ahead of it. Each of them, and the read itself, follows at most
one drain, because reads and first-class drains take turns. The read therefore
leaves as the 32nd grant on its port at the latest, within 32 cycles while the
port holds two or more credits, and the write's bound grows by as much,
however long other lanes' reads and writes go on.

The barrier is built on the per-lane stores-done bit in ``LSTAT``. It is set
once every store descriptor pushed to the lane has taken its beats and they
are visible to the merge partition's same-line check. The top derives it from
its count of store descriptors not yet handed to the lane, the lane's
``st_idle`` and the merge partition's ``wr_idle`` as given in
``doc/interface.rst``. From then on, a read of the line from any lane either
finds the pending entry and is held behind its drain, or finds the line already
written. Stores done does not wait for the drain itself. Software signals a
barrier only after it has seen stores done on every lane that stored.

Open lines are not kept coherent with writes from other lanes. In the base
revision a load can hit a stale open line, and ECO 2 bounds how long a line
stays open. A lane's own store to a line it holds open closes that line.

Clocks and modes
----------------

======= ========== ========================= ========= =========================================
clock   port       ``func``                  ``shift`` reaches
======= ========== ========================= ========= =========================================
clk     ``clk``    943 ps                    10 ns     both partitions and the top
hclk    ``hclk``   2.0 ns, asynchronous      10 ns     ``top_ahb`` and fabric-side ``top_cdc``
======= ========== ========================= ========= =========================================

In ``shift`` the scan enable ``scan_en`` is 1 and both clocks run at 100 MHz.
Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes, with 5% OCV.
Setup is signed off at SS (0.63 V, 100 C), and hold at SS and FF.

Every clock gate is an ICG behind ``agu_clock_gate``. Its test enable is
``scan_en``, and the core reset forces it open, because every flop except the
synchronizers has a synchronous reset and a closed gate would never let the
reset in.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are asynchronous inputs. Each passes a
synchronizer of asynchronous-reset flops in ``top_reset`` and is synchronous
after it. Each partition gets its own registered copy of the core reset on its
``rst_n`` port, and the top's core logic another, so all of them leave reset in
the same cycle. Synthesis first merged these copies into one flop that drove
every partition across the die (``runs/top_place.rst``), and since ``f7511fb``
each copy is a kept flop of its own. Every other flop has a synchronous reset, since ASAP7's scan flops have
no asynchronous one. The core reset is also synchronized into the fabric
domain, and the fabric reset into the core domain, so that both halves of every
crossing clear when either domain resets. A descriptor is therefore either in
its queue whole or not at all.

While the logic behind a port is in reset, that port takes no transfer:

* ``te{l}_ld_valid``, ``te{l}_st_ready``, ``sp{g}_req_valid`` and
  ``sp{g}_rsp_ready`` are 0 from their reset registers, which the reset
  copies reach at the second ``clk`` edge after ``rst_n`` falls (the third
  when the fall comes just ahead of an edge).
* ``sp{g}_req_credit`` pulses are ignored, and the credit count restarts at 32.
* The AHB-Lite slave answers core accesses with ERROR while the core is in
  reset, and drives ``ahb_hreadyout`` high while ``hresetn`` is low.

A core reset alone clears the lanes (descriptors, open lines, staging, bypass
FIFO, error flags), the merge partition with all pending entries, the crossbar,
the descriptor queue, the ``HOLD`` register and both halves of every crossing.
It also clears the scratchpad ports, because ``rst_n`` is the cluster's core
reset and the scratchpad is reset with it, so no credit or return from before
the reset can arrive after it. The fabric side keeps running. ``ID``,
``FSTAT`` and the ``DESC`` staging words still answer and keep their contents,
and ``FSTAT`` bit 0 shows the core reset. A core access waiting on the crossing
when the reset arrives gets ERROR.

A fabric reset alone clears ``top_ahb``, the ``DESC`` staging words and both
halves of every crossing. A PUSH that the reset meets before its request has
left the slave is dropped, and one whose request has already left is queued
whole. The core keeps running, and the lanes work through the descriptors already queued with
``HOLD``, ``LSTAT`` and the error flags unchanged.

The address-phase capture register of the slave is not held by the delayed
internal fabric reset. It has no reset, because AHB-Lite requires the master to
drive IDLE while ``hresetn`` is low, so it holds no transfer at the end of the
reset. A transfer whose address phase is taken in the first cycles after
``hresetn`` rises, while the synchronized reset is still asserted, is held
with ``ahb_hreadyout`` low and completed once the slave has left reset. The
four-state reset simulation therefore runs ``hclk`` with IDLE on the bus
during the reset.

Scan
----

Every flop except the reset synchronizers is on a scan chain, and no chain mixes
clocks. Each partition has eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``, declared in its RTL. The top has nine.

========= =========================================================================
top chain contents, in shift order
========= =========================================================================
0 to 7    chain i of ``u_lane0``, ``u_lane1``, ``u_lane2``, ``u_lane3``, then chain i
          of ``u_merge``, then the top's own ``clk`` flops of segment i
8         the top's ``hclk`` flops
========= =========================================================================

Chain lengths come from scan insertion and are to be measured. Hold on the
joins between partitions in ``shift`` is covered by the shift-mode timing at FF.

Floorplan
---------

The die is 514.08 by 284.58 um (1.81 to 1). The four lanes stand in a row on
the north edge, the merge partition is a strip across the south edge, and the
top fills the crossbar band between them. The top's floorplan script derives
every size from the partitions' placed outlines and the margins set for the
top (``runs/top_floorplan_b.rst``). The first cut of this section (a die of 400
by 206 um with lanes of 92 by 124 um, a band of 28 um and a strip of 227 by
50 um) rested on the estimated cell counts and is superseded.

.. code-block:: text

        north edge: te pins above each lane, clk and rst_n at x = 257
  284.6 +-----------+--+-----------+--+-----------+--+-----------+
        |  lane 0   |  |  lane 1   |  |  lane 2   |  |  lane 3   |
        |120.5x152.3|  |           |  |           |  |           |
  130.1 +-----------+--+-----------+--+-----------+--+-----------+
        |queue|  west  |                                         |
        | mem |  fence |  crossbar band, 49.14 um high (top)     |
   81.0 +-+---+--------+---------------------------------------+-+
        | |        merge strip, 479.358 x 78.84                | |
      0 +-+----------------------------------------------------+-+
      x 0 17.3                                             496.6 514.1
        south edge: request pins below the strip,
        return pins interleaved from x = 119 to 396
        west edge: AHB-Lite, hclk, hresetn, scan, beside the queue memory

The queue memory stands against the west edge, mirrored, with the fence of
the AHB-Lite slave and the crossing east of it (x = 36.49 to 87.48 um). Inside
each lane the two staging memories are stacked against the lane's west edge
from 16.2 um above its south edge, so that M3 and M5 keep the rest of the
width for the lane's north-south wiring (``runs/lane_route_a.rst``).

Cell area
~~~~~~~~~

Utilization is standard cells and taps over the core less the macros, with a
target of 48% in both partitions. Each partition's outline was derived again
from its first synthesis. The lane kept the first cut's aspect of 1.348, and
the merge strip keeps the width of the lane row.

=============================== =============== ================= =============== =================
quantity                        lane, first cut lane, measured    merge, first    merge, measured
                                                                  cut
=============================== =============== ================= =============== =================
cells after synthesis           23,000          47,723            18,000          53,596
cell area after synthesis (um2) 3,795           6,193             3,632           7,573
cell area placed (um2)                          7,067                             9,864
utilization                     48%             48.2%             48%             29.7% placed, 33.5% after the tree
outline (um)                    92 x 124        120.528 x 152.28  227 x 50        479.358 x 78.84
record                                          ``lane_place_e``                  ``merge_route_b``
=============================== =============== ================= =============== =================

The lane outline comes from its first synthesis at 8 open lines
(``runs/lane_place_a.rst``). About 7,300 um2 of cells after repair need
15,200 um2 of core less macros at 48%. With the two memories and their halos
(3,470 um2) that is about 18,700 um2 of core, or 120.528 by 162.0 um at the
first cut's aspect. At 4 open lines the placed lane measured 44.6%
(``runs/lane_place_d.rst``), so we kept the width and lowered the lane to
152.28 um, where it measures 48.2% (``runs/lane_place_e.rst``).

The merge outline comes from its first RTL (``runs/merge_place_a.rst``). About
9,300 um2 of cells after repair need 19,300 um2 at 48%. With the three memories
(3,346 um2) the core is about 22,700 um2, which at a core height of 47.52 um
gives a strip of 479.358 by 49.68 um. Timing-driven placement then added about
21,000 buffers, so the strip came out at 58.08%
(``runs/dr9_merge_utilization.rst``). The merge RTL of ``90a581d`` is 15%
smaller and measures 54.9% at the same outline (``runs/merge_place_b.rst``).

The RTL of ``9de1337`` places in about 9,300 um2 once the check is kept
together, against 10,433 um2 when it was spread along the strip, and its
clock tree added 13% in ``runs/merge_clock_a.rst``. About 10,600 um2 after
the tree need 22,165 um2 of core less macros at 48%. With the three memories
(3,346 um2) that is a core 53.46 um high, so the strip was 479.358 by
55.62 um and placed at 43.8% (``runs/merge_place_d.rst``).

The copy of the tags (``merge_lines``) added about 650 um2, and the strip of
55.62 um then placed at 44.63%. The clock stage adds about 14% to the placed
area, so about 11,280 um2 after the tree need 23,450 um2 of core less
macros at 48%, ten rows more. The strip is now 479.358 by 58.32 um (core
56.16 um). It places at 42.05% and reads 48.19% after the tree
(``runs/merge_place_e.rst``, ``runs/merge_route_a.rst``).

That strip did not route, so its height is now set by the east-west wiring
and not by the 48% target. After the tree, 2,806 nets crossed its busiest
vertical line against 3,164 horizontal tracks on M2, M4 and M6, and one
round of global route used 80% of the horizontal resource. The routes of
this project that converged stayed below about 60% on every layer, which
needs a core at least 69 um tall. The top's outline allows at most 21.5 um
more, and the strip takes 76 rows (20.52 um) of it. At 479.358 by 78.84 um
(core 76.68 um, 4,319 horizontal tracks) the strip places at 29.67% and
reads 33.46% after the tree, a miss against 48% (``runs/merge_route_b.rst``).

The first cut's rule of thumb still holds. Each 1,000 flops add about 760 um2
of core at 48%, which is about 6 um of lane height at the new lane width.

Lanes
~~~~~

The lane row sets the die width. Four lanes of 120.528 um, three channels of
6.048 um and an end channel of 6.912 um at each side give 514.08 um. The
height is the sum of 2.16 um below the strip, 78.84 um of strip, 49.14 um of
band, 152.28 um of lanes and 2.16 um above them, 284.58 um in all (1.81 to 1).
The top's floorplan reads the strip's height from its abstract, and its last
runs stood on the strips of 55.62 and 58.32 um (``runs/top_place_e.rst``,
``runs/top_route_c.rst``).

Each lane has its tensor-engine pins on its north edge and its request, return
and descriptor pins on its south edge. Its two macros lie side by side in the
south half, one in R0 and one in MY, so that their pin edges face each other
and the return write data and the rotator inputs meet in the gap between them.
A band of rows below the macros holds the request and return registers next to
the south pins.

Merge strip
~~~~~~~~~~~

The strip is 479.358 by 78.84 um and spans every lane above it. Each data
memory stands at one end on the south edge with its pins facing the centre,
bytes 0 to 31 at the west end in MY and bytes 32 to 63 at the east end in
R0. The mask register file stands east of the low memory, its pins facing
the memory's pins across a channel of 16.2 um. Each byte half's data and
mask pins lie on the south edge between its memory and the centre, and the
valid, write, address, tag and credit pins within 20 um of the centre. The
four request links come straight down onto the north edge, each below its
own lane, and each lane's input and ready registers stand in the north rows
below its pins.

The same-line compare, the tags, the pending entries with their drain
choice and the read slots stand together at the centre in a fence of
8.64 um columns with 2.16 um channels, 21 columns from x = 127.4 to 352.0 um. The write
pipe and the cells that drive the memories stay by the memory pins. The
channels take the buffers that repair and the clock tree add later, because
the placer keeps every cell outside a group out of its boxes.

No east-west wire has to cross a macro any more, so the case of the first
cut (about 620 usable M6 tracks over the macros against about 650 wires) no
longer applies. The strip's centre is the limit instead. With the restructured
entries and the copy of the tags, 2,512 nets cross the busiest vertical line
of the placed strip against 3,164 horizontal tracks on M2, M4 and M6 in the
core of 56.16 um (``runs/merge_place_e.rst``), and 2,806 after the clock
tree. That strip did not route (``runs/merge_route_a.rst``). At 78.84 um
the line has 4,319 tracks, and the busiest one carries 2,549 nets placed and
2,777 after the tree. The global route gives M4 and M6 an adjustment of
0.10, because nearly all of the strip's wiring runs east and west. Its
convergence on the taller strip is not yet shown (``runs/merge_route_b.rst``).

Crossbar band
~~~~~~~~~~~~~

The band between the lane row and the strip is a top region of 49.14 um, not
a channel. It holds the port return registers, the crossbar, the descriptor
links and, at its west end, the descriptor queue memory. Above the partitions
the top has only M7, which runs north and south, so the band is the only place
where data can run east and west. Every lane takes data from all four ports,
so at least 1,024 return wires cross the die's centre line. That minimum holds
only when the return pins are interleaved bit by bit along the south edge.
Grouped by port, the centre cut would double to 2,048.

Two needs set the band's height:

* Routing. At the first cut's 28.08 um the centre cut needed 1,353 of the
  1,592 free band tracks. The global router derates every layer by a quarter,
  which leaves about 1,190, and the band overflowed. At 49.14 um the centre
  cut carries 1,244 nets, 993 of them from the crossbar, on 45% of 2,780 free
  tracks, and the band routes clean outside its west end
  (``runs/dr2_band.rst``).
* The queue memory. The south corners are too narrow for it, so it stands
  mirrored at the band's west end (x = 9.72 um), and the band must hold its
  46.8 um and a 1.08 um halo above and below. That is 48.96 um, or 182 rows of
  0.27 um (49.14 um).

The first cut counted 45 usable tracks a micron. With the M2 rails, the M6
straps and the router's derating, about 42 remain, and the crossbar's own
connections take more.

Corners and channels
~~~~~~~~~~~~~~~~~~~~

The south corners beside the strip are 17.28 um (west) and 17.44 um (east)
wide and hold no logic (five cells in the west corner after detailed
placement, ``runs/dr10_density.rst``). The first cut's corners of 86 by 52 um
are superseded. The AHB-Lite slave, the crossings, the descriptor queue and the
reset synchronizers (5,268 cells) are kept with the queue memory in a fence
86.4 um wide at the west end, from the core's bottom to the lane row. The
crossbar has no fence and is held to the band by its pins. The top's cells
take 12.7% of its core less partitions and memory, so the band's height is set
by routing and by the memory, not by cell area.

The band's west end is still congested after ten rip-up rounds (17,131
overflow in the fence's tiles, ``runs/dr2_band.rst``). The queue memory blocks
M1 to M4 there, and the fence's hold buffers, the west pins and lane 0's
request link all meet. Moving lane 0's link onto the strip's north edge takes
one of them away.

Every other gap, between two partitions or between a partition and the die
edge, is a channel of at most 10 um.

Pins and layers
~~~~~~~~~~~~~~~

The pin plan by edge is in ``doc/integration.rst``. The return pins are
interleaved bit by bit (bit b of the four ports side by side) and cross the
strip on M7. Their 2,088 pins take every other M7 track clear of the straps,
from x = 119.1 to 395.7 um, against about 265 um in the first cut. Over the
strip only M7 is open to the top. After ten rip-up rounds most return nets had
still found no straight M7 track from their pin to the band (37,430 overflow
over the strip, ``runs/dr2_band.rst``). A longer route must show whether that
is a matter of rounds or of the alignment of straps and pins. Partitions route
on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.

Power grid
----------

Each partition has its own grid up to M6, with its supply pins on M6. The top's
grid uses M7 to reach those pins and M8 and M9 across the die, and M8 and M9
carry nothing else. The static IR drop limit of 3% a rail is split into 1%
inside a partition and 2% in the top, since the drops add.

============ ============================ =====================
level        macros                       macro power
============ ============================ =====================
each lane    two 64x256                   12 mW
merge        two 64x256, one 64x64        15 mW
top          one 64x256                   6 mW
die          twelve macros                69 mW
============ ============================ =====================

Each ``fakeram7_64x256`` is taken at 6 mW and the ``fakeregfile_64x64`` at
3 mW. Standard-cell power comes from the workload run of the testbench and is
to be measured, as are the IR drops of each level.

ECO readiness
-------------

Both ECOs are scripts on the routed database. Each may add or move at most 300
cells per partition, with outline, pins, macros and power grid fixed, and new
flops join the nearest existing clock leaf and scan chain. The placement
density next to the coalescer and the same-line check is kept below the
partition's average so that new cells can land there.

ECO 1 changes ``merge_bank_select`` to the XOR mapping given in
``doc/interface.rst``, in the check and in every arbiter at once because it is
one module. Tags keep the full line address, so no flop changes width. Each
instance gains about four XOR2 cells.

ECO 2 adds one 5-bit idle counter to each open line in every lane. A counter
starts at 0 when its line opens, is restarted only by a hit on that line,
counts every cycle without one, including cycles in which the lane is idle, and
closes the line when it reaches 16. The counters must keep their clock while
the lane is idle. ``lane_coalesce`` has no clock gate, and its open-line state
flops take the lane's ungated ``clk``, so the counters need no gate either and
join the nearest leaf of that clock. The patch adds 20 flops to each lane, five
for each of the 4 open lines, and none of them takes a reset, because
``line_valid`` masks a count until its line first opens. A counter costs about
25 cells (five scan flops, the incrementer, the compare and the restart), so
the ECO adds about 25 x ``OPEN_LINES`` cells to each lane. These count against
the 300-cell limit when ``OPEN_LINES`` is chosen. With room kept for moved
cells, ``OPEN_LINES`` must not exceed 10, and at the chosen 4 the counters add
about 100 cells to each lane.

The same-line check is the deepest logic in the merge partition and is expected
to need LVT cells at SS.

What has been run
-----------------

Every level has been synthesized and placed, the top with the partitions as
abstracts. No level has a clock tree, a detailed route or a sign-off layout
check yet, and every slack below is from placement with ideal clocks.

=================== ============= ==========================================================
record              level         result
=================== ============= ==========================================================
``lane_place_d``    ``agu_lane``  -18.3 ps at SS in ``func``, all on request-link ports, 44.6%
``merge_place_a``   ``agu_merge`` -1,447 ps at SS on the first merge RTL, 58.08%
``top_place``       ``agu_top``   -200.7 ps at SS on the merged reset copy
``dr2_band``        ``agu_top``   band routes, overflow left at its west end and over the strip
``dr8_merge_route`` ``agu_merge`` 110% of routing capacity on the first merge RTL
=================== ============= ==========================================================

The records are under ``runs/``. The merge RTL of ``90a581d`` and the top RTL
of ``f7511fb`` came after these runs and have no placement record yet. The
state of each review finding is in ``doc/design_review.rst``.
