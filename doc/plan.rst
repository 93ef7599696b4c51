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

We harden the design in three levels.

================= ============== ============================ =============== ===========================================
level             module         instances                    estimated cells macros
================= ============== ============================ =============== ===========================================
lane partition    ``agu_lane``   ``u_lane0`` to ``u_lane3``   23,000 each     two ``fakeram7_64x256`` each
merge partition   ``agu_merge``  ``u_merge``                  18,000          two ``fakeram7_64x256``, one ``fakeregfile_64x64``
top               ``agu_top``    one                          12,000 own      one ``fakeram7_64x256``
================= ============== ============================ =============== ===========================================

The total is about 122,000 cells and 12 macros. The lane's size is set by the
number of open lines (``OPEN_LINES``, planned 8, accepted 4 to 12). It is fixed
once, at the first synthesis, to bring the lane nearest its estimate. Fewer open
lines lower strided throughput.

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
  or beat that opened the line. Hits send nothing. In the base revision a
  line closes when it is evicted or when the lane stores to it.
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
  whole partition.
* ``merge_check`` compares up to four requests a cycle with the 64 pending tags
  in a single cycle. A read that hits a pending line is held until that line
  has drained on its port.
* ``merge_pending`` holds 64 entries. Bytes 0 to 31 of the data are in one
  ``fakeram7_64x256`` and bytes 32 to 63 in the other. Byte-valid masks are in
  the ``fakeregfile_64x64``, which has a bit write mask. Tags, bank groups and
  states are in flops.
* ``merge_bank_select`` maps a line address to its bank group. It is a single
  module, instanced in the check and in each arbiter, so that ECO 1 changes one
  place.
* ``merge_arb`` picks one request a cycle for each port among new reads,
  released reads and drains, and keeps the port's credit count.

Top
~~~

* ``top_ahb`` is the AHB-Lite slave and the fabric-side registers, on ``hclk``.
* ``top_cdc`` carries register accesses and descriptors between ``hclk`` and
  ``clk``.
* ``top_descq`` keeps 64 descriptors of 256 bits in one ``fakeram7_64x256``, as
  four rings of 16 (one per lane), and dispatches them over the 64-bit
  descriptor links.
* ``top_xbar`` is the 4x4 read-return crossbar. It routes a return by tag bits
  7:6 to the lane, and the lane writes it to the slot in bits 5:0.
* ``top_reset`` holds the reset synchronizers for both domains.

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
4     merge input register                         merge, north or short edge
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

A line read back from staging enters the return path at cycle 4 in place of the
bypass. Neither path has a spare cycle, so a register added on either must be
paid for by merging two stages. No port output depends on a port input in the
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
in the returns one round trip later in which the FIFO empties. A stall longer
than the FIFO makes the lane fall back to the staging macros. The coalescer
then pauses until the lines staged during the stall have been read back, so
returns arrive in stream order again. A one-cycle stall therefore costs one
cycle of requests, and only long stalls pay the staging read-back.

Strided loads reach one element a cycle because the two staging macros are
addressed separately. An element read uses the macro that holds its half of the
slot, and a returning line is written as two halves in cycles in which the
element reads leave the other macro free. Returns win any conflict. A transposed
fp32 walk over 8 open lines needs 128 element reads and 16 half-line writes a
tile, which two macros serve at one access each per cycle. The address
generator and coalescer run ahead of the element stream by up to the 64 staging
slots, so each line is fetched once while open and its round trip is hidden.

Strided descriptors are limited so that an element never needs two macro reads.
Element sizes are powers of two from 1 to 32 bytes, and the base, the four
strides and the wrap window must all be multiples of the element size. An
element then lies within one line and within one 32-byte half. A descriptor that
breaks these rules moves no data, sets the lane's error flag, and the lane goes
on with its next descriptor.

The 64 slots cover a round trip of up to 64 cycles at full rate. The block's
own pipelines take 14 of them, which leaves about 50 cycles for the scratchpad.
Each port starts with 32 credits, so full rate also needs a credit to return
within 32 cycles of its request.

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

The barrier is built on the per-lane stores-done bit in ``LSTAT``. It is set
once every store that the lane has taken from its engine is visible to the
merge partition's same-line check, which the top derives from the lane's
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
the same cycle. Every other flop has a synchronous reset, since ASAP7's scan flops have
no asynchronous one. The core reset is also synchronized into the fabric
domain, and the fabric reset into the core domain, so that both halves of every
crossing clear when either domain resets. A descriptor is therefore either in
its queue whole or not at all.

While the logic behind a port is in reset, that port takes no transfer:

* ``te{l}_ld_valid``, ``te{l}_st_ready``, ``sp{g}_req_valid`` and
  ``sp{g}_rsp_ready`` are 0 from their reset registers.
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
halves of every crossing. A descriptor that was crossing is dropped. The core
keeps running, and the lanes work through the descriptors already queued with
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

This is a first cut. Every size is derived again from the first synthesis and
judged at global placement and global route. The die is about 400 by 206 um.
The four lanes stand in a row on the north edge, the merge partition is a strip
on the south edge, and the top fills the crossbar band between them and the two
south corners.

.. code-block:: text

      north edge: te pins above each lane, clk and rst_n at x = 200
    206 +---------+--+---------+--+---------+--+---------+
        | lane 0  |  | lane 1  |  | lane 2  |  | lane 3  |
        | 92x124  |  |         |  |         |  |         |
     80 +---------+--+---------+--+---------+--+---------+
        |     crossbar band, about 28 um high (top)      |
     52 +---------+----------------------------+---------+
        | west    |   merge strip, 227 x 50    | east    |
        | corner  |                            | corner  |
      0 +---------+----------------------------+---------+
      x 0       86.5                         313.5      400
      south edge: request pins below the strip,
      return pins interleaved along the edge
      west edge: AHB-Lite, hclk, hresetn, scan

Cell area
~~~~~~~~~

The estimates use the ASAP7 7.5-track R cells (row 0.27 um). A scan flop
(``SDFHx1``) takes 0.365 um2, an XNOR2 0.131 um2, a NAND3 or NOR3 0.073 um2,
and we take the general logic mix of muxes and gates at 0.11 um2. Utilization is
standard cells and taps over the core less the macros, 48% in both partitions.

==================================== ============== ==============
quantity                             lane           merge
==================================== ============== ==============
cells                                23,000         18,000
mean cell area (estimate)            0.165 um2      0.202 um2
cell area                            3,795 um2      3,632 um2
tap cells (25 um pitch)              80 um2         67 um2
core less macros at 48%              8,070 um2      7,710 um2
macros                               3,112 um2      3,346 um2
core                                 11,180 um2     11,050 um2
core width x height                  90.9 x 123.0   225.7 x 49.0
outline (0.54 um core margin)        92 x 124       227 x 50
==================================== ============== ==============

The lane's mean assumes that about one cell in five is a scan flop. The merge
partition's comes from its known parts: about 6,750 flops (2,460 um2) for the
input and port registers, tags and states, 6,656 XNOR2 cells (873 um2) for the
four-by-64 compare of 26-bit tags, and 4,600 other cells (300 um2), most of
them the compare's reduction gates.

Note that the flop count moves the lane outline most. Each 1,000 flops add
about 760 um2 of core at 48%, or 8 um of lane height. The four-line bypass FIFO
was added after the 23,000-cell estimate and holds 2,048 flops. With its read
mux it adds about 1,700 um2 of core, which would make the lane about 92 by 143
um and the die about 400 by 225 um (1.8 to 1). The first synthesis decides,
together with the choice of ``OPEN_LINES``.

Lanes
~~~~~

The die width is set by the lane row. Four lanes of 92 um, three 6 um channels
between them and a 7 um margin at each end give 400 um. The height is 124 um
from the area above.

Each lane has its tensor-engine pins on its north edge and its request, return
and descriptor pins on its south edge. Its two macros lie side by side in the
south half, one in R0 and one in MY, so that their pin edges face each other
and the return write data and the rotator inputs meet in the gap between them.
A band of rows below the macros holds the request and return registers next to
the south pins.

Merge strip
~~~~~~~~~~~

The macros stay in R0 or MY, so the strip is one macro high. With a 46.8 um
macro, a 1.08 um halo above and below and the core margin, it is 50 um tall and
about 227 um long, centered on the south edge. In a strip of 200 by 50 um the
flops and comparators alone would fill half the core less macros, so the longer
strip is needed for 48%.

The data macros stand back to back at the center, with the two byte halves of
the data path on either side and the mask register file beside them. The macros
block M1 to M4, so east-west wiring over their 66.5 um width has only M6 for
long runs (M5 runs north and south). That is 46.8 um / 0.064 um = 731 M6
tracks, or about 620 usable after the power straps. The far byte half of the
write data and the far lanes' check addresses need about 650.
The write path takes two cycles anyway, so the byte half that must cross the
macros goes over in two beats of half width, and the port pins are ordered by
byte half.

The request links of lanes 1 and 2 land on the strip's north edge below them,
1,224 pins over the 190 um that those lanes span. Lanes 0 and 3 stand beyond
the strip's ends, so their request links run down through the south corners
into the strip's short west and east edges, 612 pins each on M4 and M6. The strip's south edge carries
the four request ports, about 2,450 pins on M5 over 227 um (11 a micron against
20.8 tracks).

Crossbar band
~~~~~~~~~~~~~

The band between the lane row and the south strip is a top region of about 28
um, not a channel. It holds the port return registers, the crossbar and the
descriptor links. Every lane takes data from all four ports, so at least 1,024
return wires cross the die's center line. That minimum holds only when the
return pins are interleaved bit by bit along the south edge. Grouped by port, the
center cut would double to 2,048.

Above the partitions the top has only M7, which runs north and south, so the
band is the only place where data can run east and west. With the descriptor
links the center cut carries about 1,160 wires. M2, M4 and M6 give 25.9, 20.8
and 15.6 horizontal tracks a micron (62.3 in all), of which we count about 45 as
usable, so the cut needs 26 um. Two more microns carry the power straps and
margin. The floorplan script counts the wires at x = 100, 200 and 300 um from
the netlist and pin plan, and the first top global route measures the band.
This is the main routing risk of the block.

Corners and channels
~~~~~~~~~~~~~~~~~~~~

The two south corners beside the strip (about 86 by 52 um each) are top regions.
The west corner holds the AHB-Lite slave, the crossings, the descriptor queue
with its macro and the reset synchronizers, and carries lane 0's request link.
The east corner carries lane 3's request link and the crossbar's input stage
for the eastern return pins. The strip grows into the corners if synthesis
needs it.

Every other gap, between two partitions or between a partition and the die
edge, is a channel of at most 10 um. The die height is 2 um above the lanes, 124
um of lanes, 28 um of band, 50 um of strip and 2 um below it, so 206 um, and the
outline is 1.94 to 1.

Pins and layers
~~~~~~~~~~~~~~~

The pin plan by edge is in ``doc/integration.rst``. The return pins are
interleaved bit by bit (bit b of the four ports side by side) and cross the
strip on M7. Their 2,088 pins take half the M7 tracks (7.8 a micron), leaving
the rest for the power grid and the top's north-south routes, so they need
about 265 um of edge. Partitions route on M1 to M6 and the top on M1 to M7. M8
and M9 carry only power.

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
closes the line when it reaches 16. The counters must keep their clock while the lane is idle, so the base
revision puts the open-line state flops behind a clock gate that is enabled
while any line is open, and the new flops join that leaf. A counter costs about
25 cells (five scan flops, the incrementer, the compare and the restart), so
the ECO adds about 25 x ``OPEN_LINES`` cells to each lane. These count against
the 300-cell limit when ``OPEN_LINES`` is chosen. With room kept for moved
cells, ``OPEN_LINES`` must not exceed 10.

The same-line check is the deepest logic in the merge partition and is expected
to need LVT cells at SS.

What has been run
-----------------

No synthesis, placement or route has been run on the full design yet. Every
size above is an estimate from cell counts, and every figure marked "to be
measured" comes from the first runs listed in ``doc/design_review.rst``.
