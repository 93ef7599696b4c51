Bawku-AGU integration notes
===========================

One Bawku-AGU sits in each compute cluster, 16 on the chip. The four tensor
engines abut its north edge, the scratchpad's four bank groups lie across the
cluster channel on its south edge, and the fabric reaches its AHB-Lite slave on
the west edge. The block is 514.08 by 265.14 um. Its ports, registers and
ordering rules are in ``doc/interface.rst`` and its port budgets in
``doc/timing.rst``.

Pins
----

=========== ================================================= ==================================================
edge        pins                                              placement
=========== ================================================= ==================================================
north       ``te{l}_ld_*`` and ``te{l}_st_*``                 above lane ``l``, 1,030 pins over its 120.5 um
                                                              (lane 0 from x = 6.9 um, then every 126.6 um)
north       ``clk``, ``rst_n``                                M5, between lanes 1 and 2 (x = 254.0 to 260.1 um)
south       ``sp{g}_req_*``, ``sp{g}_req_credit``             below the merge strip (x = 17.3 to 496.6 um),
                                                              ordered by byte half, 613 pins a port
south       ``sp{g}_rsp_*``                                   interleaved bit by bit on every other M7 track,
                                                              x = 119.1 to 395.7 um, 522 pins a port
west        ``ahb_*``, ``hclk``, ``hresetn``,                 M4, every fourth track, beside the queue memory
            ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``  (about y = 53 to 100 um)
=========== ================================================= ==================================================

Positions are those of the top floorplan (``runs/top_floorplan.rst``), with x
measured from the west edge and y from the south edge.

The return pins are interleaved so that bit b of the four ports lies side by
side. This keeps the wires that cross the block's center line to 1,024. The
scratchpad side of the cluster channel should order its return pins the same
way, so the channel routes straight across. The request pins of one port are
not next to its return pins.

Clocks
------

``clk`` is the cluster's core clock, 943 ps (1.06 GHz), and enters from the
north between lanes 1 and 2, where the clock tree of the top is rooted.
``hclk`` is the fabric clock, 2.0 ns (500 MHz), and enters from the west. It
reaches only the AHB-Lite slave and the fabric side of the crossings. The two
clocks are asynchronous, and no phase relation between them is needed. In scan
shift both run at 100 MHz.

The insertion delay from ``clk`` to the port registers is to be measured. It is
carried in the block's timing model.

Resets
------

``rst_n`` is the cluster's core reset. It must also reset the scratchpad's
side of the four bank-group ports, so that every credit and return of a request
made before the reset is dropped with it. After the reset the block starts with
32 credits on each port and expects no return. Both resets may be asserted and
released asynchronously, because the block synchronizes them. Either may be of
any width, down to a pulse that falls and rises between two ``clk`` edges. The
block acts on the fall at once, and a short pulse leaves it in the same state
as a long reset. Resets of either kind may follow each other at any spacing.
A reset that starts while the register crossing is still restarting after the
previous one restarts it again, and a core access after it is either
completed or answered with ERROR.

The block's own reset reaches its ports two ``clk`` cycles after ``rst_n``
falls, and a short pulse can rise again before that. So ``sp{g}_req_valid``,
``sp{g}_rsp_ready``, ``te{l}_ld_valid`` and ``te{l}_st_ready`` may still be
high at the first two rising edges of ``clk`` after ``rst_n`` falls, or at the
first three when the fall comes just ahead of an edge. The scratchpad must
drop the requests at those edges, together with the credits and returns that
they would earn, and the engines must drop the load beats, even when
``rst_n`` is high again by then. Returns and store beats transferred at those
edges are dropped by the block.

While the logic behind a port is in reset, that port takes no transfer.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - reset alone
     - block
     - fabric side
   * - ``rst_n``
     - Lanes, merge partition, crossbar and descriptor queue are cleared,
       pending writes are dropped and ``HOLD`` is 0. ``te{l}_ld_valid``,
       ``te{l}_st_ready``, ``sp{g}_req_valid`` and ``sp{g}_rsp_ready`` are 0
       after the first three ``clk`` edges that follow the fall of ``rst_n``.
     - ``ID``, ``FSTAT`` and ``DESC`` answer and keep their contents. Core
       accesses get ERROR, and ``FSTAT`` bit 0 is 1.
   * - ``hresetn``
     - Keeps running. Queued descriptors execute, and ``HOLD``, ``LSTAT`` and
       the error flags are unchanged.
     - The slave and ``DESC`` are cleared. A PUSH that the reset meets before
       its request has left the slave is dropped. One whose request has
       already left is queued whole, although its transfer ends with the
       reset. ``ahb_hreadyout`` is high while ``hresetn`` is low.

A descriptor is either queued whole or dropped by either reset, never torn, and
no register command issued before a core reset is carried out after it. An
AHB-Lite transfer that starts in the first cycle after ``hresetn`` rises is held
with ``ahb_hreadyout`` low for a few cycles and then completed normally. When
a fabric reset meets a PUSH on the crossing, accesses to ``DESC``, ``PUSH`` and
the core registers after the reset are also held for a few cycles, until the
crossing has cleared and ``DESC`` reads 0. The engines and the scratchpad
should hold off until the ready of each link rises, which happens a few ``clk``
cycles after ``rst_n`` rises.

Scratchpad ports
----------------

* A read always returns the whole line. Its mask is the byte mask of the
  element or beat that opened the line and is advisory only. Later elements use
  other bytes of the same return, so a scratchpad that honoured the read mask
  would return wrong data.
* A write writes exactly the bytes whose mask bit is 1.
* Each port has 32 request slots in the scratchpad. The block sends a request
  only when it holds a credit, and the scratchpad returns one credit pulse for
  each slot it frees. It must never return more credits than requests it
  received. A pulse that would raise the count above 32 is ignored.
* Full rate needs a credit pulse within 29 cycles of the cycle in which its
  request is on ``sp{g}_req_valid``, and a return within about 50 cycles,
  which is what the 64 staging slots of a lane leave after the block's own
  pipelines.
* Each port executes its requests in order. A read that follows a write to the
  same line on the same port must return the written bytes.
* Returns may come in any order. ``sp{g}_rsp_tag`` routes them back, and
  ``sp{g}_rsp_ready`` depends only on registered state.
* The base revision maps a line to bank group ``a[1:0]``. The ECO revision
  uses the XOR mapping in ``doc/interface.rst``, and the scratchpad must decode
  the same way in each revision.

Power
-----

The block takes its supplies on the M8 and M9 grid that covers the die. M8 and
M9 carry no signals. Inside, the top's grid reaches down through M7 to the
partitions' own grids, which end on M6.

The static IR drop limit of 3% of the supply for each rail belongs to the
block, from its M9 supply straps to the cells. It is split into 2% in the
top and 1% inside each partition. The chip's drop down to the block's M9
straps is outside this budget.

============================= ====== ======== =====
macro                         count  each     total
============================= ====== ======== =====
``fakeram7_64x256``           11     6 mW     66 mW
``fakeregfile_64x64``         1      3 mW     3 mW
============================= ====== ======== =====

The standard-cell power and the block's total are to be measured from the
testbench's workload run.

Software
--------

* To queue a descriptor for lane ``l``, write words 0 to 6 to its ``DESC``
  registers and then word 7 to its ``PUSH`` register. The ``DESC`` words can
  be written once and reused for several pushes.
* Each lane queues up to 16 descriptors. Read the queue level in ``LSTAT``
  (bits 7:3 of the lane's byte) before pushing. A push to a full queue gets
  ERROR and the descriptor is dropped.
* Accesses to core registers (``LSTAT``, ``ERRCLR``, ``HOLD``, ``PUSH``) wait
  up to 16 ``hclk`` cycles for the crossing and get ERROR while the core is in
  reset. ``FSTAT`` bit 0 shows the core reset without waiting.
* To start several lanes together, set their ``HOLD`` bits, push their
  descriptors, and clear the bits in one write. The lanes then start in the
  same cycle.
* A lane that receives an invalid descriptor sets its error flag, moves no
  data for it and goes on with the next one. Clear the flag with ``ERRCLR``.
* Between lanes, order needs a barrier. After the producing lanes' stores,
  poll ``LSTAT`` until the stores-done bit is 1 on every lane that stored, and
  only then signal the barrier. Stores done covers every store descriptor
  pushed to the lane, so push the next store descriptor to a producing lane
  only after its stores done has been seen, or the barrier waits for that
  store as well. Reads from any lane after that return the
  stored bytes, unless they hit a stale open line.
* A lane's open lines are not kept coherent with other lanes' stores. In the
  base revision a load after a barrier can still hit a stale line that the
  consuming lane opened before it. The ECO revision closes a line after 16
  cycles without a hit, so a consuming lane that makes no load for at least 16
  ``clk`` cycles after the producers' stores done (held by ``HOLD`` or with an
  empty queue) sees no stale line.
