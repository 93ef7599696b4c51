Ordering in the merge partition
===============================

The merge partition is the only place where requests of different lanes meet,
so it decides the order that ``doc/interface.rst`` promises. Two Murphi models
in ``model/murphi`` check the rules below, and every counterexample that they
produced is a directed case for the testbench.

How order is kept
-----------------

The merge order of two requests is the order in which they pass the same-line
check (cycle 5). A lane's requests pass it in program order. Requests of
different lanes in one cycle pass it in lane order, with every read of the
cycle ahead of the write of the cycle.

A read that finds no pending entry of its line waits in a read slot (two per
lane) until its port has a credit and the arbiter picks it. A read that finds
one or more entries of its line is held on the youngest of them and marks
every one of them. The held read is released when that entry has been granted
its drain, and it is then sent behind the drain on the same port. Each port
keeps request order, so the read returns the written bytes.

A write is merged into the youngest entry of its line when that entry is open.
An entry is open while no read has marked it, it has not expired and it is not
in the second or third step of the drain choice (see below). Otherwise the write takes a new entry, which
records two things:

* its predecessor, the previous youngest entry of the line, which must drain
  first;
* a blocker bit for every read slot that holds an unsent read of the line.
  The entry may not drain while any blocker bit is set, and a bit clears once
  its slot is seen empty, which is one cycle after the slot was granted.

An entry may drain when it is eligible, its own write has reached the data
macros, its predecessor has drained and no blocker bit is set. It is eligible
once no write has merged into it for 8 cycles, at once when a read has marked
it, at once when 48 or more entries are in use, and at once when it has
expired (see below). The data macros have one port, so one drain a cycle is
chosen for the whole partition, one cycle ahead, and only for a port that has
a credit. Marked and expired entries come first, the one open across the most
timer ticks first, counted up to 7 in pairs. Every other eligible entry
follows, the one with the most cycles since its last write first, counted in
steps of four up to 15. The lowest entry number breaks a tie. While 48 or more
entries are in use every entry is eligible and first class at its port, but it
keeps its place in this order. Each port then picks one request a cycle in the
order of the interface: a first-class drain, released reads (oldest first),
new reads (round robin among lanes, the older slot first within a lane), any
other drain. While released and new reads both wait, a port grants them in
turn, and a released read that waits its turn still blocks every entry
allocated for its line after it was loaded. While reads and first-class drains
both wait, a port grants them in turn, a read after each drain and a
first-class drain after each read. In
the drains' turn, while a first-class drain of its bank group needs only the
choice and a credit, a port grants a read only from its second credit onwards. The
pending entries register which groups have such a drain, leaving out the
credits and the choice steps.

The drain is chosen in three registered steps, and the grant feeds none of
them:

* the drainable entries of the best class;
* the lowest of them, leaving out any entry that a write merged into since the
  first step;
* the presented drain, which is the candidate of the second step unless a write
  merged into it in the cycle in which it was chosen (the write pipe then holds
  its entry).

An entry held in a later step is left out of the earlier ones, so no entry is
chosen twice. A presented drain that meets a reserved write cycle is kept for
one more cycle instead of being replaced, because sustained writes reserve
every other cycle and a drain that was chosen again each time could keep
falling on them.

The presented drain is granted beside the pending entries, by the order of the
interface. A first-class drain is granted as soon as its port has a credit,
unless a read waits and the turn on that port is the reads'. The drain then
stays presented for one more cycle, as across a reserved cycle. Any other
drain is granted when its port has a credit and no read waits for it. Nothing
is checked again at the grant. Only the presented drain can leave, an entry in
the second or third step takes no merge, and predecessor links and blocker bits
of an existing entry only clear.

An admitted write only registers the result of its check. The pending
entries take it one cycle later, in the apply cycle. A read checked in the
apply cycle compares its line with the write being applied through a
one-entry bypass, and is held on the entry that the write takes, so the tag
compare and the entry update fall in different cycles.

A merge reads the entry in one cycle and writes it back in the next. The
write cycle is reserved, so no drain is granted in it and the macro output
still holds the old bytes. The read cycle can give way to a drain, which then
reads the macros instead and delays the merge by a cycle.

What we had to decide
---------------------

The interface leaves these points open. The RTL and the models follow the
choices below.

* A read and a write of the same line in the input registers of two lanes in
  the same cycle: the write waits until the read has passed the check, so the
  read is ahead of the write in merge order.
* A read checked in the cycle in which its line's only entry is granted its
  drain is not held. The drain is already ahead of it on the port.
* Writes waiting in several input registers pass the check in order of arrival
  in the input register, lane 0 first on a tie. A fixed lane order would let
  lane 0 starve lane 3 at one write every two cycles.
* The drain rule of the interface does not bound the time to the scratchpad.
  A strided store with a 64-byte wrap merges into one line every two cycles
  for as long as its descriptor runs, so that entry never idles for 8 cycles.
  We close it as well when it has been open across two ticks of a free-running
  64-cycle timer, so no entry stays open for more than 128 cycles.
* Closing is not enough when reads keep the port busy, because an ordinary
  drain waits while any read waits for its port. An expired entry is
  therefore a first-class drain. For the same reason a port keeps its last
  credit for a waiting first-class drain, since reads would otherwise take
  each returning credit between the choice and the offer. That credit is kept
  only in the drains' turn, because reads and first-class drains take turns
  while both wait. With the drains always first, a port whose credits return
  one at a time would give every credit to drains while other lanes keep the
  buffer full, and a read would wait, with a write of its line behind it,
  until they stopped.
  With these rules a write reaches its port within a bound that reads of other
  lines lengthen only through an older read of its line (derived in
  ``doc/plan.rst``).
* Being first class because 48 or more entries are in use does not move an
  entry up in the drain choice. Otherwise every entry of one age step would
  tie, and the lowest entry number would win. New writes take the lowest free
  entry, so writes that keep the buffer full would turn the low entries over
  while an expired entry with a higher number waited without limit. Marked
  and expired entries are ranked by the ticks they have been open, so only
  entries allocated before a waiting entry expired can go ahead of it, for at
  least six ticks (``doc/plan.rst`` derives the bound).
* "Oldest first" among other drains is measured from the last write, in the
  steps given above, and not from allocation. Correctness does not rest on
  it, because entries of one line are ordered by their predecessor links.
* A write is admitted only while a pending entry is free, even when it would
  merge into an open entry. This keeps the tag compare out of the admission
  and out of the lane's ready. It matters only when all 64 entries are in use,
  and then every entry is already a first-class drain.
* A drain candidate that loses arbitration on its port hands the next choice
  to the other bank groups for one cycle. Without this, a port that is busy
  with reads would stop the drains of every other port.

What the models check
---------------------

``messages.m`` models the messages between two lanes, the merge partition and
two scratchpad ports: read, partial write, drain, request, return and credit.
Each rule is one message, in any order that the protocol allows, so it covers
every arbitration order and every timer setting. ``merge_pipe.m`` fires one
rule per clock and holds the pipeline registers of the RTL: input registers,
read slots with their held and released flags, pending tags and states, the
write pipe, the data and byte-valid macros with their output registers, the
three steps of the drain choice, the port arbitration and port output
registers, and the credit counters. It has only the stalls and bypasses given above.

=========================== ==================================================
property                    how it is checked
=========================== ==================================================
data                        every read, when the scratchpad executes it, sees
                            the bytes of the last write ahead of it in merge
                            order (assertion)
ownership                   one youngest entry per line, a held read waits on
                            a live entry of its line, the write pipe owns a
                            live entry, a presented drain that is offered is
                            live with no write in the pipe, predecessor or
                            blocker bit, a read tag is used once, a return
                            matches an outstanding tag (invariants and
                            assertions)
order                       port queues execute in order, credits and queued
                            requests add up to the reset count, the data
                            macros are accessed once a cycle (invariants and
                            assertions)
deadlock                    from every reachable state, a state with every
                            request sent and every entry drained can be
                            reached (liveness), and no state is stuck
=========================== ==================================================

``make -C model/murphi`` runs both models with two threads.

=================== ===================================================== ========== ======
model               size                                                  states     time
=================== ===================================================== ========== ======
``messages.m``      2 lanes with 2 requests each, 1 read tag a lane,      2,131,750  88 s
                    2 lines on 2 ports, 2 entries, 2 bytes a line,
                    1 credit a port
``merge_pipe.m``    2 lanes with 3 requests in all, 1 read tag and 1 read 1,534,045  83 s
                    slot a lane, 2 lines on 2 ports, 2 entries, 2 bytes
                    a line, 1 credit a port that can start in use
=================== ===================================================== ========== ======

Both models pass: no assertion, invariant or liveness failure, and no stuck
state.

What the models leave out
-------------------------

Both models had to be cut to stay under five minutes.

* Two lanes instead of four, two lines and two ports instead of many lines
  and four ports, two entries instead of 64. The same-cycle order between
  lanes is checked only for a pair of lanes.
* ``merge_pipe.m`` has one read slot a lane instead of two, and only three
  requests in all. With four requests it did not finish in 15 minutes.
* The idle limit is 1 cycle instead of 8, and "48 or more in use" becomes
  "both entries in use".
* The 64-cycle expiry, the tick count, the age steps and the skip of a losing
  bank group are left out. The pipeline model picks the drain candidate with
  marked entries first and then by lowest entry, and it picks the free entry
  freely, which covers the lowest-entry choice of the RTL. An expiry that may
  fall on any live entry in any cycle, closing it and making it first class,
  took ``merge_pipe.m`` to 4,278,297 states and 516 s. That run passed, but it
  is not part of ``make model``.
* Each port carries one line, so a read and a drain on one port are always
  of the same line. The order between a first-class drain and reads of other
  lines, the turns they take, and the last credit that a port keeps for such a
  drain, never take effect in ``merge_pipe.m``. The model holds the rule, and the same model
  without it reaches the same 1,534,045 states.
* ``merge_pipe.m`` takes released and new reads of a port in turn, as the
  RTL does, but with three requests in all a released and a new read never
  wait for one port together. The model without the turns reaches the same
  1,534,045 states. The bound that the turns give is checked by
  ``+test=releasedread``.
* ``merge_pipe.m`` holds one tag an entry. The RTL keeps a second copy
  (``merge_lines``) from which the presented drain reads its line. The copy
  is written in the same cycle, with the same enable and address, as the
  tag that the compare reads, and an entry is read at least three cycles
  after it is claimed, so the two never differ while the entry is held.
  ``make merge-lines`` holds the copy to the tags in every cycle of the
  bench runs that drain entries, with a checker bound into
  ``merge_pending``, and ``make merge-compare`` checks it at the ports
  against the RTL without the copy.
* The first step of the drain choice looks at the credits and the number of
  entries in use of the same cycle. The RTL takes both one cycle older, which
  changes only which entry is chosen and when, since the grant checks the
  credit again.
* Data bytes hold the number of the write that stored them, not data values.
  The returned line is checked at execution in the scratchpad, not after the
  return path.
* Reset, scan and clock gating are not modelled.

Counterexamples
---------------

Each rule above was taken out of a copy of a model in turn
(``make -C model/murphi counterexamples``), and the copy failed with the trace
below. Each trace is a directed case for the testbench. Line A is any line of
bank group g, and "credits of g withheld" means that the scratchpad returns no
credit on port g until the step says so.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - rule taken out
     - sequence of requests
     - expected result
   * - blocker bits (messages)
     - Withhold the credits of g. Lane 0 reads A, then writes A. Lane 1 reads
       A, which is held on the new entry and makes it a first-class drain.
       Return the credits one at a time.
     - Lane 0's read returns the bytes of A from before its write. The drain
       of A leaves after lane 0's read.
   * - held entry stays closed (messages)
     - Withhold the credits of g. Lane 0 writes bytes 0 and 1 of A. Lane 0
       reads A. Lane 1 writes byte 0 of A. Return the credits.
     - Lane 1's write takes a second entry. The read returns lane 0's bytes.
   * - predecessor link (messages)
     - Withhold the credits of g. Lane 1 writes bytes 0 and 1 of A. Once that
       entry is the drain candidate, lane 0 writes byte 0 of A, which takes a
       second entry. Lane 1 reads A. Return the credits.
     - The first entry drains first. The read returns lane 0's byte 0 and
       lane 1's byte 1.
   * - reserved write cycle (pipeline)
     - Lane 0 writes line A and lane 1 writes line B of another group in the
       same cycle, both into new entries, with 48 or more entries in use. The
       drain of A falls due in the write cycle of B.
     - No drain is granted in a merge's write cycle, and the merged entry
       holds both writes.
   * - write waits for a read beside it (pipeline)
     - Withhold the credits of g. Lanes 0 and 1 write byte 0 of A in the same
       cycle. One cycle later lane 0 reads A, so that the read reaches the
       check in the cycle in which lane 1's write is admitted.
     - The read returns the bytes from before the write.
   * - drain candidate takes no merge (pipeline)
     - Lane 0 writes A, and writes A again 5 to 12 cycles later, so that one
       of the second writes meets the entry in the cycle in which it is the
       presented drain.
     - The second write takes a new entry and reaches the scratchpad.
   * - no hold on a draining entry (pipeline)
     - Lane 0 writes A, and reads A 5 to 12 cycles later, so that one of the
       reads is checked in the cycle in which the entry is granted its drain.
     - The read is sent behind the drain and never waits for a freed entry.
   * - presented drain left out of the choice (pipeline)
     - Lane 0 writes A and nothing else follows, so the entry is chosen,
       presented and drained.
     - The drained entry is not chosen again. The model reads the freed entry
       within nine cycles.
   * - write bypass (pipeline)
     - Lane 0 writes line 1, and lane 1 reads line 1 in the next cycle, so
       that the read is checked while the write is applied.
     - The read is held on the write's entry and returns lane 0's bytes.
       Without the bypass it returns the old bytes. ``+test=ordering`` moves
       such a read across the write's admission one cycle at a time, and a
       check without the bypass fails it
       (``tests/cases/merge_no_write_bypass.sh``).
   * - write in flight (earlier pipeline)
     - Withhold the credits of g. With 48 or more entries in use, lane 0
       writes A (group g) and lane 1 writes B of another group. Lane 0 writes
       A again, which merges, and one credit returns while that merge is in
       the write pipe.
     - The entry drains only after the merged write has reached the data
       macros.

The write-in-flight case was found before a write had to wait for a free
entry. Now that it must, a merge in the pipeline model happens only while the
other entry is free, so there is no second drain to delay the merge's write
cycle. Taking out the in-flight exclusion of the first two steps together with
the write-pipe check of the third then gives no counterexample, and the case
stays as a directed test. The RTL keeps all three, because with more entries a
merge read that gives way to another drain moves the write cycle later.

Taking the blocker bits or the predecessor link out of the pipeline model
gives no counterexample at its size. A drain candidate is chosen only for a
port that had a credit in the cycle before, so a read that waits for a credit
always takes the first credit that comes back, and three requests are too few
to keep a read waiting behind first-class drains while credits are there. The
RTL keeps both rules because the messages model shows that the protocol needs
them, and four lanes with 64 entries can build the longer cases.
