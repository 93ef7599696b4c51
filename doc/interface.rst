Bawku-AGU interface
===================

Bawku-AGU is seen from outside through four tensor-engine lanes on the north
edge, four scratchpad bank-group ports on the south edge and an AHB-Lite slave
on the west edge. This note gives every port and register of ``agu_top``, the
links between the partitions, and the outcome wherever two requests can meet on
one address or resource. Byte addresses are 32 bits wide and a line is 64
bytes, so a line address is byte address bits 31 to 6 (26 bits). Byte ``b`` of
a 512-bit bus is bits ``8*b+7`` to ``8*b``.

All ``clk`` ports are sampled and driven on the rising edge of ``clk``. A
valid/ready link transfers in every cycle in which both are high. A valid, once
high, stays high with its payload unchanged until the transfer.

Top ports
---------

Tensor-engine load stream, lane ``l`` = 0 to 3.

============================ ===== ===== ===========================================
port                         dir   width meaning
============================ ===== ===== ===========================================
``te{l}_ld_valid``           out   1     an element or beat is on ``te{l}_ld_data``
``te{l}_ld_ready``           in    1     the engine takes it
``te{l}_ld_data``            out   512   unit stride: 64 bytes; strided: the element in
                                         bytes 0 to size-1, all other bytes 0
``te{l}_ld_last``            out   1     the last element of the descriptor
============================ ===== ===== ===========================================

Tensor-engine store stream, lane ``l``.

============================ ===== ===== ===========================================
port                         dir   width meaning
============================ ===== ===== ===========================================
``te{l}_st_valid``           in    1     an element or beat is on ``te{l}_st_data``
``te{l}_st_ready``           out   1     the lane takes it
``te{l}_st_data``            in    512   unit stride: 64 bytes; strided: the element in
                                         bytes 0 to size-1, other bytes ignored
``te{l}_st_last``            in    1     the engine's mark of the last element
============================ ===== ===== ===========================================

Scratchpad request, bank group ``g`` = 0 to 3.

============================ ===== ===== ===========================================
port                         dir   width meaning
============================ ===== ===== ===========================================
``sp{g}_req_valid``          out   1     a request this cycle (one cycle, no ready)
``sp{g}_req_write``          out   1     1 write, 0 read
``sp{g}_req_addr``           out   26    line address
``sp{g}_req_tag``            out   8     read: lane in bits 7:6, staging slot in 5:0;
                                         write: pending entry in 5:0, bits 7:6 zero
``sp{g}_req_data``           out   512   write data, 0 on reads
``sp{g}_req_mask``           out   64    write: byte enables; read: advisory (see below)
``sp{g}_req_credit``         in    1     one pulse returns one request slot
============================ ===== ===== ===========================================

Scratchpad return, bank group ``g``.

============================ ===== ===== ===========================================
port                         dir   width meaning
============================ ===== ===== ===========================================
``sp{g}_rsp_valid``          in    1     a read return
``sp{g}_rsp_ready``          out   1     the block takes it; from registered state
``sp{g}_rsp_tag``            in    8     the tag of the read
``sp{g}_rsp_data``           in    512   the whole line
============================ ===== ===== ===========================================

AHB-Lite slave, ``hclk`` domain: ``ahb_hsel``, ``ahb_haddr`` (32),
``ahb_htrans`` (2), ``ahb_hwrite``, ``ahb_hsize`` (3), ``ahb_hburst`` (3),
``ahb_hprot`` (4), ``ahb_hwdata`` (32), ``ahb_hready`` in; ``ahb_hrdata``
(32), ``ahb_hreadyout``, ``ahb_hresp`` (1) out. ``ahb_hburst`` and
``ahb_hprot`` are not used.

Clocks, resets and test.

=============== ===== ===== =====================================================
port            dir   width meaning
=============== ===== ===== =====================================================
``clk``         in    1     core clock, 943 ps
``rst_n``       in    1     core reset, active low, asynchronous assertion
``hclk``        in    1     fabric clock, 2.0 ns, asynchronous to ``clk``
``hresetn``     in    1     fabric reset, active low, asynchronous assertion
``scan_en``     in    1     scan shift enable
``scan_in``     in    9     chains 0 to 7 on ``clk``, chain 8 on ``hclk``
``scan_out``    out   9
=============== ===== ===== =====================================================

Scratchpad port rules
---------------------

* Each port starts with 32 credits after ``rst_n``. A request uses one credit,
  and a ``sp{g}_req_credit`` pulse returns one. The credit count never exceeds
  32. A pulse that would raise it above 32 is a protocol error of the
  scratchpad and is ignored.
* The scratchpad must execute the requests of one port in order. A read that
  follows a write to the same line on the same port returns the written data.
* A read always returns the whole line. Its mask is the byte mask of the
  element or beat that opened the line and is advisory only. A scratchpad that
  honoured it would return wrong data.
* A write writes exactly the bytes whose mask bit is 1.
* Returns need not come in request order. The tag routes them: bits 7:6 name
  the lane and bits 5:0 the staging slot.
* ``sp{g}_rsp_ready`` is high while the core is out of reset (it falls within
  three ``clk`` edges of the fall of ``rst_n``) and the port's return register
  is empty or its entry goes to its lane in this cycle. It is
  formed from registers only and depends on no input of the same cycle.
* ``rst_n`` is also the scratchpad's reset for these ports. No credit or return
  of a request made before a core reset may arrive after it.

Bank groups
-----------

The base revision maps line address ``a`` to bank group ``a[1:0]``. A unit-stride
stream therefore visits the groups in turn. The ECO revision maps it to
``{a[1]^a[3]^a[5], a[0]^a[2]^a[4]}``. Every aligned run of four lines still
covers the four groups, so a lone unit-stride stream keeps its full rate, and a
walk whose stride is a multiple of four lines spreads over the groups instead of
staying on one. Four unit-stride streams that advance together meet four
different groups in every cycle only while their line addresses differ by 16,
32 and 48 modulo 64. The same mapping serves reads, the drains of pending
entries and the same-line check, so a read held on a pending line leaves on the
port of that line's drain.

Open lines
----------

Each lane keeps ``OPEN_LINES`` (4) open lines. A load element whose line is
open is served from the lane's staging buffer and sends no request. A load
element that misses opens its line in the next position of the table, which
closes the line held there, and sends one read. A lane's own store to an open
line closes it. In the base revision nothing else closes a line.

In the ECO revision a line also closes after 16 cycles without a hit. A hit is
a load element of the lane that the coalescer takes and that falls in the line.
Each open line counts every ``clk`` cycle after the one in which it was opened
or last hit, also while the lane is idle, held by ``HOLD`` or stalled by its
engine. A line opened or hit in cycle ``n`` can be hit up to cycle ``n + 16``
and is closed from cycle ``n + 17``, and the next load element that falls in it
reads it again. A line hit at least every 16 cycles stays open however long the
lane works on other lines. A reset closes every line in both revisions.

Descriptors
-----------

A descriptor is 256 bits, eight 32-bit words. Word ``w`` is bits ``32w+31`` to
``32w``.

==== ========== ===================================================================
word bits       field
==== ========== ===================================================================
0    31:0       ``base``, byte address
1    0          ``op``: 0 load, 1 store
1    1          ``unit``: 1 unit-stride beats of 64 bytes, 0 strided elements
1    4:2        ``size_log2``: element size 1, 2, 4, 8, 16 or 32 bytes (0 to 5)
1    9:5        ``wrap_log2``: 0 no wrap, else the offset wraps modulo 2^wrap_log2
1    10         ``xchg``: exchange the indices of levels ``xa`` and ``xb``
1    12:11      ``xa``
1    14:13      ``xb``
1    31:15      reserved, written 0
2    15:0       ``count0``, iterations of level 0 (innermost)
2    31:16      ``count1``
3    15:0       ``count2``
3    31:16      ``count3``
4    31:0       ``stride0``, signed byte stride of level 0
5    31:0       ``stride1``
6    31:0       ``stride2``
7    31:0       ``stride3``
==== ========== ===================================================================

The element sequence is the loop nest

.. code-block:: text

   for i3 in 0 .. count3-1
     for i2 in 0 .. count2-1
       for i1 in 0 .. count1-1
         for i0 in 0 .. count0-1
           j = (i0, i1, i2, i3), with j[xa] and j[xb] swapped if xchg
           offset = j0*stride0 + j1*stride1 + j2*stride2 + j3*stride3   (32 bits, wrapping)
           if wrap_log2 != 0: offset = offset mod 2^wrap_log2
           address = base + offset                                       (32 bits, wrapping)

With ``xchg`` the walk is transposed: the index of level ``xa`` multiplies the
stride of level ``xb`` and the reverse. The element count is the product of the
four counts.

A descriptor is valid when all of these hold:

* every count is at least 1;
* ``unit`` = 1: ``stride0`` = 64, ``count1`` = ``count2`` = ``count3`` = 1,
  ``wrap_log2`` = 0 and ``xchg`` = 0; ``base`` may have any alignment;
* ``unit`` = 0: ``size_log2`` is at most 5, and ``base`` and all four strides
  are multiples of the element size; ``wrap_log2`` is 0 or at least
  ``size_log2``.

A strided element is therefore never split across a line or a 32-byte half.
A lane that receives an invalid descriptor moves no data for it, sets its error
flag and goes on with the next descriptor. An invalid store descriptor takes no
beats from the store stream. The error flag is set when the lane takes the
descriptor from its queue, also while HOLD holds the lane.

Loads and stores
----------------

* Unit-stride load: beat ``i`` carries the 64 bytes from ``base + 64*i``. An
  unaligned beat takes bytes from two lines. The last beat has ``te_ld_last``.
* Strided load: one element a beat, in bytes 0 to size-1, other bytes 0.
* Unit-stride store: beat ``i`` writes its 64 bytes at ``base + 64*i``. An
  unaligned beat leaves as two partial writes, the lower line first.
* Strided store: element ``k`` of the stream is written at its address as one
  partial write.
* Store beats pair with store elements in stream order. A lane takes at most
  one beat ahead of its store descriptor and holds ``te_st_ready`` low after
  it until a store descriptor is active.
* A store descriptor takes exactly its element count from the store stream.
  ``te_st_last`` on any other element sets the lane's error flag. The data is
  written all the same.
* Descriptors of one lane execute in queue order. Its reads and writes reach
  the merge partition in program order.

Rates
-----

* A lane delivers one beat a cycle at unit stride and one element a cycle on
  strided loads, when the engine is ready and returns keep up.
* The merge partition accepts one partial write every two cycles, shared by
  the four lanes.
* Without contention a read takes at most 7 cycles from address generation to
  ``sp{g}_req_valid``, and a return at most 7 cycles from its transfer at
  ``sp{g}_rsp_*`` to ``te{l}_ld_valid``.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only word accesses
(``ahb_hsize`` = 2) to aligned addresses are legal. Registers marked core need
the core domain: each such access waits while the request crosses to ``clk``
and back (``ahb_hreadyout`` low, at most 16 ``hclk`` cycles). Fabric registers
answer without wait states.

=============== ====== ====== ======= =============================================
address         name   side   access  contents
=============== ====== ====== ======= =============================================
0x000           ID     fabric RO      0x4147_5501
0x004           FSTAT  fabric RO      bit 0 core in reset, bit 1 crossing busy
                                      (1 while a core access is on the
                                      crossing); bits 31:2 read 0
0x010           LSTAT  core   RO      byte ``l``: bit 0 busy, bit 1 stores done,
                                      bit 2 error, bits 7:3 queue level (0 to 16)
0x014           ERRCLR core   WO      bit ``l`` = 1 clears lane ``l``'s error
                                      flag; an error raised in the same cycle
                                      stays set
0x018           HOLD   core   RW      bit ``l`` = 1 holds lane ``l``'s address
                                      generator; reset 0; bits 31:4 read 0 and
                                      are ignored on write; a held lane still
                                      takes up to two descriptors from its
                                      queue, so its queue level can fall by two
0x040 + 0x20*l  DESC   fabric RW      words 0 to 6 of lane ``l``'s next descriptor
+ 4*w, w < 7                          (staging, read back as written)
0x05C + 0x20*l  PUSH   core   WO      word 7; the write pushes the whole descriptor
                                      onto lane ``l``'s queue
=============== ====== ====== ======= =============================================

A descriptor counts in the queue level until the dispatcher takes it off the
queue, and in ``busy`` from then until lane ``l`` is done with it. A load is
done when the engine has taken its last beat or element, a store when its last
beat has been taken from the engine and passed on as a write, and an invalid
descriptor when the lane drops it. A lane that shows ``busy`` 0 and queue level
0 therefore holds no descriptor. ``busy`` does not wait for the writes of a
store to become visible, which ``stores done`` shows.

``stores done`` is 1 when every store descriptor pushed to lane ``l`` has taken
all its beats and every one of those beats is visible to the merge partition's
same-line check, so a later read of the line from any lane returns the stored
bytes. It is 0 from the PUSH of a store descriptor until then, while the
descriptor waits in the queue and while it has taken only part of its beats,
even when those are already visible. An invalid store descriptor counts until
the lane drops it. A beat that the lane has taken ahead of any pushed store
descriptor does not hold ``stores done`` at 0. Software signals a barrier only
after it has seen ``stores done``.

Error responses (two cycles, ``ahb_hresp`` = 1, ``ahb_hreadyout`` low then
high):

* an address that no register decodes;
* ``ahb_hsize`` other than 2, or a misaligned address;
* a write to a RO register, or a read of a WO register;
* a core access while the core is in reset, including one waiting on the
  crossing when the core reset arrives;
* a PUSH to a lane whose queue holds 16 descriptors. The descriptor is dropped.

IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_hreadyout`` is high while
``hresetn`` is low. A transfer is taken only with ``ahb_hsel`` and
``ahb_hready`` high, so the slave ignores transfers to other slaves on the
bus, also while they stretch ``ahb_hready`` low. A core access still waiting
5 ``hclk`` cycles after ``rst_n`` falls ends in ERROR.

A core access can get ERROR for up to about 8 ``hclk`` cycles after ``rst_n``
rises, while the core's reset reaches the fabric side. FSTAT bit 0 reads 0 for
the first 2 ``hclk`` cycles after a fabric reset, even if the core is in reset,
because its synchronizer is cleared by that reset. While FSTAT bit 1 is 1 after
a reset, accesses to DESC, PUSH and the core registers wait with
``ahb_hreadyout`` low. After a fabric reset they wait until DESC has been
cleared, so they never see the staged words of before the reset.

Links between the partitions
----------------------------

Lane partition ``agu_lane`` (``u_lane0`` to ``u_lane3``):

=================== ===== ===== ================================================
port                dir   width meaning
=================== ===== ===== ================================================
``clk``, ``rst_n``  in    1     ``rst_n`` synchronous, active low, from the top
``scan_en``         in    1
``scan_in``         in    8
``scan_out``        out   8
``te_ld_*``         \     \     the lane's load stream, as at the top
``te_st_*``         \     \     the lane's store stream, as at the top
``desc_valid``      in    1     descriptor beat; four beats make one descriptor
``desc_ready``      out   1     from a register
``desc_data``       in    64    beat ``k`` carries words ``2k+1`` and ``2k``
``hold``            in    1     1: the address generator issues nothing
``err_clear``       in    1     one-cycle pulse, clears ``error``; an error
                                raised in the same cycle stays set
``busy``            out   1     registered
``error``           out   1     registered, sticky
``st_idle``         out   1     registered: no store descriptor and no
                                write in the lane
``req_valid``       out   1     request to the merge partition
``req_ready``       in    1     from a register in ``merge_in``
``req_write``       out   1
``req_addr``        out   26    line address
``req_slot``        out   6     staging slot of a read, 0 on writes
``req_data``        out   512
``req_mask``        out   64
``rsp_valid``       in    1     a return, never refused; it may arrive from
                                the cycle after its request's transfer
``rsp_slot``        in    6
``rsp_data``        in    512
=================== ===== ===== ================================================

Merge partition ``agu_merge`` (``u_merge``):

======================= ===== ===== ============================================
port                    dir   width meaning
======================= ===== ===== ============================================
``clk``, ``rst_n``      in    1
``scan_en``             in    1
``scan_in``             in    8
``scan_out``            out   8
``lane{l}_req_*``       \     \     request link of lane ``l``, as above, with
                                    ``lane{l}_req_ready`` an output
``sp{g}_req_*``         \     \     scratchpad request port ``g``, as at the top
``wr_idle``             out   4     bit ``l``: no write of lane ``l`` waits in
                                    its input register; from the cycle after
                                    a write is admitted, the same-line check
                                    sees its entry
======================= ===== ===== ============================================

The read tag is ``{l, req_slot}``, formed in ``merge_in`` from the link number.
The top's ``stores done`` for lane ``l`` is set when no store descriptor of
lane ``l`` waits in the queue or the dispatcher, and ``st_idle`` of lane ``l``
and ``wr_idle[l]`` have both been 1 for four consecutive cycles, which covers
the one-cycle lag between the two registered flags. The top counts a
descriptor as in the dispatcher up to the cycle after its last beat, and from
the next cycle on the lane's registered ``busy`` and ``st_idle`` show it.
``LSTAT`` busy is the lane's ``busy`` or a descriptor of the lane in the
dispatcher.

Ordering and contention
-----------------------

=============================================== =====================================
case                                            outcome
=============================================== =====================================
two lanes read one line                         each read goes to the scratchpad and
                                                returns the same line; order free
read after write, one lane                      the read returns the written bytes
read after write, two lanes, no barrier         order free: old or new bytes
read after write, barrier after stores done     the read returns the written bytes
write after read, one lane                      the read returns the old bytes
write to a line with a held read                a second pending entry; the read
                                                returns the bytes of the first entry
drain of a line while an older read of it       the drain waits until the read has
waits for a credit on that port                 left on the port
read hits a pending line                        held until that line has drained on
                                                its port, then sent; it returns the
                                                written bytes
two writes to one line, no held read            merged into one pending entry, later
                                                bytes win
two writes to one line from two lanes, same     order of arrival in the input
cycle                                           registers, lane 0 first on a tie
a read and a write of one line from two lanes   the write waits one cycle, so the
in one cycle                                    read returns the old bytes
requests of several lanes for one port          one a cycle, in the port order
                                                below; new reads round robin among
                                                lanes
several returns for one lane in one cycle       one a cycle, round robin among ports,
                                                the others wait in their port registers
zero credits on a port                          requests for that port wait in
                                                ``merge_arb``; other ports go on,
                                                except that writes to every port
                                                wait while all 64 entries are in
                                                use
reset in mid-traffic                            ``rst_n`` clears lanes, merge, crossbar,
                                                queue and the scratchpad ports
load hits a stale open line (base revision)     returns the stale bytes; a lane's own
                                                store to an open line closes it
load of a line the lane has not hit for 16      the line is read again and the load
cycles (ECO revision)                           returns the scratchpad's bytes
=============================================== =====================================

Inside the merge partition, the order of two requests for one line is their
order at the same-line check. A write is seen there from the cycle after its
admission, so a read of the line in that cycle or later is held and returns
the written bytes. At the top's ports the case of two lanes without a barrier
stays order free, because the ports do not show when a write is admitted.

Pending entries drain by this rule. An entry becomes eligible once no write
has merged into it for 8 cycles, once it has expired, at once when a read is
held on it, and at once when 48 or more entries are in use. An entry expires
when it has been open across two ticks of a 64-cycle timer, so within 128
cycles of its allocation even while writes keep merging into it. The count of
entries in use that this rule reads is one cycle old. A write waits in its
input register while all 64 entries are in use, even when it would merge into
one of them. The data macros have one port, so at most one drain leaves the
partition a cycle.

A drain is first class when a read is held on its entry, when its entry has
expired, or while 48 or more entries are in use. Each port chooses one request
a cycle in this order: a first-class drain; then released reads, oldest first;
then new reads; then other eligible drains, oldest first. While released and
new reads both wait, a port grants them in turn, a new read after each
released read and a released read after each new one. While reads and
first-class drains both wait, a port grants them in turn. After a drain on the
port, a waiting read goes next, and a first-class drain that was presented
then stays presented for the next cycle. After a read, a first-class drain
goes next, and while one of its bank group waits only for the drain choice and
a credit, a port sends a read only if it holds more than one credit, so reads
do not take the credit that the drain needs. One drain a cycle is chosen for the whole
partition. Entries with a held read and expired entries are chosen first, by
the number of timer ticks across which they have been open, counted up to 7 and
taken in pairs (0 and 1, 2 and 3, 4 and 5, 6 and 7), most first. Every other
eligible entry follows, also one that is first class only because 48 or more
entries are in use, by age. The age counts the cycles since the last write, up
to 15, in groups of four cycles (0 to 3, 4 to 7 and so on), oldest first. The
lower entry number wins within a pair or group. A drain candidate that loses on
its port gives the next pick to the other bank groups for one cycle, so one
port that is busy with reads does not stop drains on the others. A drain never
leaves ahead of an older read of its line on the same port. With credits
returned, every accepted write reaches the scratchpad within a bounded time
(derived in ``doc/plan.rst``, Ordering), however many lanes write, and reads of
other lines lengthen it only through an older read of its own line on the same
port. A read that waits for its port is granted after at most 15 other reads
and 16 drains there, so within 32 cycles while the port holds two or more
credits, however many lanes read and write. A released read still leaves
ahead of any newer drain of its line, so it returns the written bytes.
