Bawku-AGU design review
=======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Findings DR1 to
DR10 come from that review and were fixed in the plan. Findings R2-1 to R2-5
come from a second review of the plan and are settled in ``doc/plan.rst`` and
``doc/interface.rst``. Findings R3-1 and R3-2 come from a review of the copy
of the merge partition's tags (``merge_lines``), added so that the strip's
middle routes (``runs/merge_rtl_b.rst``). Findings R4-1 to R4-4 come from a review of
the RTL repairs of the stores-done rule, the pending drain order and the
crossing's reset handshake (``runs/rtl_repairs_a.rst``), and are fixed in the
RTL or the documents. Finding R5-1 is a directed case against the repair of
R4-2, fixed in the RTL (``runs/merge_rtl_g.rst``).

Bench runs are ``+test=NAME`` of ``tb/agu_top_tb.sv``. The twelve of the
design's bench pass in ``signoff run signoff/agu_top.toml --only design,bench``,
and the seven directed runs of its extra bench in ``make directed``. Murphi models are run
by ``make model`` and the four-state reset check by ``make reset-xcheck``.
Layout runs and their records are kept under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR1
     - With one 512-bit staging access a cycle, a transposed fp32 walk over 8
       open lines needs 128 reads a tile while 8 lines return, so it runs at
       0.94 element a cycle (0.89 for fp64). Bypassed lines were never
       written, so a later hit read an empty slot. After ``te0_ld_ready`` is
       low for 20 cycles, lane 0 falls to 0.5 line a cycle, and holding its
       returns would block the crossbar for lanes 1 to 3.
     - serious
     - The staging macros are addressed separately, with halves swapped on
       odd slots. Every returned line is written. Returns always win and are
       never refused. After a long stall the coalescer pauses until the staged
       lines have been read back.
     - ``+test=strided`` (transposed fp32, fp64 and 16-byte walks at 1.00
       element a cycle), ``+test=backpressure`` (``te0_ld_ready`` low one
       cycle in 100 and for 20 cycles, lanes 1 to 3 at one line a cycle)
     - passes: ``+test=strided`` at 1.0000 element a lane-cycle,
       ``+test=backpressure`` with lanes 1 to 3 at one line a cycle
   * - DR2
     - With a centered 200 um strip, the 612-wire request links of lanes 0
       and 3 ran east and west in a 22 um band. The cut at x = 100 um carried
       about 1,330 wires against about 990 tracks. Return pins grouped by port
       would double the center cut to 2,048.
     - serious
     - Return pins are interleaved bit by bit. The band is a top region of
       49.14 um, because at 28.08 um the centre cut needed 1,353 of 1,592 free
       tracks and overflowed. The strip now lies under every lane, so all
       four request links come straight down onto its north edge. At the
       band's west end the queue and crossing have a fence of their own
       against the queue memory's pin edge, and the partitions stay blocks
       in the top's routes with M6 closed over them by the top.
     - ``runs/``: wire counts at the die's quarter points on the placed top,
       and a top global route with the partition abstracts and no overflow in
       the band
     - passed at global route on ``top_route_c``'s placement: on the lane's
       final views and the 58.32 um merge strip with a stand-in tree, the
       stage's global route left no overflow after 13 rounds (12 minutes).
       Before the fixes three rounds left 3,319, of which 582 sat in the west
       fence and the rest spilled over lane 0 and the strip, and 15 rounds
       kept 26 to 56 tiles at the lanes' north edge. The return fences of
       ``top_route_d`` changed the placement, and its route was stopped
       after 21 rounds, because a tenth of the return ports' buffers stood
       in the south corners and their wires ran through the band and back
       (three rounds left 539 congested tiles against 333).
       ``top_route_e`` puts those buffers above their pins, and its global
       route left no overflow after 17 rounds (16 minutes); the stage was
       stopped in its hold repair before saving a database. On the 78.84 um
       strip, with the partitions' pins held to the kit's slew limit, the
       global route leaves no overflow after 12 extra rounds (12 minutes,
       ``top_route_g``). The first detailed route (``top_route_i``) was
       stopped at 33,992 markers in its fourth pass, 79% of them at the
       band's west end beside the queue memory, and not in the crossbar
       band. The west end's fences were then resized, which five rounds
       of global route judge at 4,442 overflow against 5,867, with no
       congested tile at the west end (``top_route_j``). On that floorplan
       the global route ended without overflow, and the detailed route fell
       to 10,267 markers after pass 3 against 33,992 (``top_route_k``,
       stopped with the session, figures in ``runs/runs.csv``). On a new
       machine, with the partitions rebuilt and their early views
       (``top_route_l``), the global route had not ended after 25 extra
       rounds and was stopped with the machine's memory full; the band's
       route on the final views is still open
       (``runs/dr2_band.rst``, ``runs/top_route_b.rst``,
       ``runs/top_route_c.rst``, ``runs/top_route_d.rst``,
       ``runs/top_route_e.rst``, ``runs/top_route_g.rst``,
       ``runs/top_route_i.rst``, ``runs/top_route_j.rst``,
       ``runs/top_route_l.rst``)
   * - DR3
     - A read carries the mask of the element that opened its line, but later
       elements of a stride-8 walk and three quarters of an unaligned
       unit-stride beat use other bytes of the same return. A scratchpad that
       honoured read masks would return wrong data.
     - serious
     - A read always returns the whole line and its mask is advisory, as
       stated in ``doc/interface.rst`` and ``doc/integration.rst``.
     - ``+test=unaligned`` and ``+test=strided`` (stride 8) against a
       scratchpad model that returns whole lines, every element checked
     - passes: ``+test=unaligned``, ``+test=strided``
   * - DR4
     - A read of line A waits in ``merge_arb`` for a credit. A write to A then
       allocates an entry whose drain wins the port first, so the read returns
       data written after it. A held read and a second entry for its line
       fail the same way.
     - serious
     - A drain never leaves while an older read of its line waits on the same
       port, held or waiting for a credit.
     - ``make model`` (``messages.m`` and ``merge_pipe.m``, with credit stalls
       and two entries for one line), ``+test=credits`` (one port's credits
       withheld)
     - passes: ``make model`` (``messages.m`` 2,131,750 states,
       ``merge_pipe.m`` 1,493,779 states, each under five minutes),
       ``+test=credits``
   * - DR5
     - The AHB-Lite slave answered OKAY while the core was in reset, so
       descriptor beats were lost. Each half of a crossing was reset only by
       its own domain, so a core reset alone replayed beats and built a torn
       descriptor.
     - serious
     - The core reset is synchronized into the fabric domain and core accesses
       get ERROR during it. Both halves of every crossing clear when either
       domain resets.
     - ``+test=corereset`` and ``+test=fabricreset`` (reset in the middle of a
       descriptor, an AHB-Lite access every cycle through the reset and in the
       first cycle after it, checking ``ahb_hresp`` and the queue),
       ``+test=ahberrors``
     - passes: ``+test=corereset``, ``+test=fabricreset``,
       ``+test=ahberrors``
   * - DR6
     - With 20 reads in flight, a core reset reloaded the credit counter, and
       the late credits then raised it above the scratchpad's queue depth. A
       stale return could land in a reallocated slot.
     - serious
     - ``rst_n`` is the cluster's core reset and also clears the scratchpad
       ports, as stated in ``doc/integration.rst``.
     - ``+test=corereset`` (scratchpad model reset by the same signal,
       assertions that no credit count exceeds 32 and that every return
       matches an outstanding request, a load in the first cycle after the
       reset)
     - passes: ``+test=corereset``
   * - DR7
     - Every flop but the synchronizers has a synchronous reset. A group whose
       gate enable is 0 during reset never captures it, so credit counters or
       slot states stay unknown.
     - serious
     - The reset forces every clock gate open in ``agu_clock_gate``.
     - ``make reset-xcheck``, a four-state reset simulation in Icarus (no
       control output unknown after reset), and an assertion that every gate
       is enabled while reset is held
     - passes: ``make reset-xcheck``, no unknown control output in 849
       ``clk`` and 400 ``hclk`` cycles after reset, now with a load stream
       a lane after the idle window, so that a credit counter without reset
       shows (``make reset-xcheck-credit-bad``). ``make clock-gate-assert``
       finds all 449 gates open while reset is held and fails on a gate
       without the reset override. Each check fails on its bad case.
   * - DR8
     - The two data macros back to back at the strip's center block M1 to M4
       and leave about 620 east-west tracks over them, while the far byte half
       of the writes and the far lanes' check addresses need about 650.
     - serious
     - The far half crosses in two beats of half width, since the write path
       takes two cycles anyway. Port pins are ordered by byte half. The data
       memories now stand at the strip's two ends with their pins facing
       the centre, so no east-west wire crosses them.
     - ``runs/``: global route of ``agu_merge`` at the planned outline and pin
       plan, with no overflow over the macros
     - met at global route: nothing crosses the macros. At 479.358 x 58.32 um the flow's
       global route after the tree did not converge in 20 rounds, with
       2,806 nets across the busiest line against 3,164 horizontal tracks
       and 71,671 overflow after one round (``runs/merge_route_a.rst``).
       The strip is now 78.84 um tall, the most that the top's outline
       allows less a row or two, with 4,319 tracks against 2,777 nets after
       the tree. One round now leaves 19,321 overflow, most of it in one
       spot by lane 2's links, but the flow's global route had still not
       converged after 32 rounds when it was stopped
       (``runs/merge_route_b.rst``). With 16 rows kept free between the
       lane bands and the check fence for the link buffers, the route ends
       after 76 rounds with 1,689 overflow (``merge_route_c``,
       ``runs/merge_route_c.rst``). All of that overflow lay at the south
       edge where the pin placer had packed 878 scratchpad data pins into
       20 um. With each byte half's data bus spread over 120 um, the flow's
       global route leaves no overflow (``merge_route_d``,
       ``runs/merge_route_d.rst``): met at global route. Its detailed route
       then ended after 20 passes with 5 markers, four of them within 1.5 um
       at x = 304 um beside a supply via stack (``merge_route_e``,
       ``runs/merge_route_e.rst``).
       Before: 110% of capacity on the first merge RTL
       (``runs/dr8_merge_route.rst``), 313,090 overflow in one round on the
       restructured RTL at 55.62 um (``runs/merge_rtl_a.rst``), and 265,290
       in two rounds at 75.06 um on the RTL before the drain's copy of the
       tags (``runs/merge_place_d.rst``)
   * - DR9
     - About 6,750 flops and 6,656 comparator cells alone fill half the core
       less macros of a 200 by 50 um strip, before any other cell.
     - serious
     - The strip's length follows from the lane row and its height from the
       placed area plus what the clock tree adds, 479.358 by 55.62 um for
       the RTL of ``9de1337``.
     - ``runs/``: ``agu_merge`` synthesized and placed at the planned outline,
       utilization measured by the project's script (48%)
     - open: the strip's height is now set by its east-west wiring, and at
       479.358 x 78.84 um it reads 29.67% placed and 33.46% after the tree
       (``runs/merge_route_b.rst``), a miss listed in ``signoff/pending``;
       no final database yet. At 58.32 um it read 47.91% after the tree but
       did not route (``runs/merge_route_a.rst``). Before:
       58.08% on the first merge RTL (``runs/dr9_merge_utilization.rst``),
       60.97% after the tree at 49.68 um (``runs/merge_clock_a.rst``)
   * - DR10
     - The lane row fixes the die width, so the die cannot be narrowed, and
       the east corner held only about 200 um2 of cells.
     - minor
     - The east corner carries lane 3's request link and the crossbar's input
       stage for the eastern return pins, and the strip may grow into it.
     - ``runs/``: the top's placement density map at floorplan
     - no longer applies: the merge strip fills the die's width, and both
       south corners are 17 um wide and hold no cells
       (``runs/dr10_density.rst``)
   * - R2-1
     - A strided descriptor whose base or strides are not multiples of the
       element size puts an element across a line or a 32-byte half (fp32 at
       offset 30 of a line, or 16 bytes at offset 56). The element then needs
       two lines or both staging macros, and the lane can no longer deliver
       one element a cycle.
     - serious
     - Strided element sizes are powers of two up to 32 bytes. The base, the
       strides and the wrap window must be multiples of the size. Any other
       descriptor is rejected with the lane's error flag.
     - ``+test=strided`` (every size from 1 to 32 bytes), ``+test=ahberrors``
       (invalid descriptors, which must set the error flag and move no data)
     - passes: ``+test=strided``, ``+test=ahberrors``
   * - R2-2
     - Software signals a barrier once lane 0's store stream has drained, but
       the last partial write to line A is still in ``lane_req`` or
       ``merge_in``, ahead of the same-line check. A read of A from lane 1
       after the barrier finds no pending entry and returns the old bytes.
     - serious
     - ``LSTAT`` gives each lane a stores-done bit, set when every store
       descriptor pushed to the lane has taken its beats and they are visible
       to the same-line check. Barriers wait for it.
       Pending entries drain by the rule at the end of ``doc/interface.rst``.
     - ``+test=ordering`` (a load of another lane after stores done)
     - passes: ``+test=ordering``
   * - R2-3
     - At unit stride with ``te0_ld_ready`` low one cycle in 100, every
       one-cycle stall sent lane 0 to the staging macros. Returns already in
       flight kept arriving and each needed a write while the stream needed a
       read of the staged line, so the stream waited about one round trip (up
       to 64 cycles) for every stall.
     - serious
     - A four-line flop FIFO on the bypass path absorbs short stalls, and
       requests pause only long enough to empty it. When it is full the lane
       falls back to the staging macros and the coalescer pauses until the
       staged lines have been read back.
     - ``+test=backpressure`` (stalls of one to four cycles cost only their
       own cycles, and the 20-cycle stall falls back to staging), and
       ``+test=workload`` (271 GB/s)
     - passes: ``+test=backpressure``, ``+test=workload`` at 271.47 GB/s
   * - R2-4
     - The master starts a write to ``DESC`` in the first ``hclk`` cycle after
       ``hresetn`` rises. ``ahb_hreadyout`` is high, so the address phase
       completes, but the capture register is still held by the synchronized
       fabric reset, and the write is lost with an OKAY response.
     - serious
     - The address-phase capture register is not held by the delayed internal
       fabric reset. A transfer captured before the slave leaves reset is held
       with ``ahb_hreadyout`` low and completed afterwards.
     - ``+test=fabricreset`` (an access in the first cycle after ``hresetn``
       rises), ``make reset-xcheck``
     - passes: ``+test=fabricreset``
   * - R2-5
     - With one 5-bit counter for the whole allocate loop, restarted by any
       hit, a lane that keeps hitting line B never closes line A, which it
       opened before a barrier, and a load after the barrier hits stale A. A
       counter behind the lane's own clock gate also stops while the lane
       waits idle at the barrier. At 12 open lines the counters alone come
       near the 300-cell limit.
     - serious
     - One 5-bit counter per open line, restarted only by a hit on that line
       and clocked while the lane is idle, closes the line after 16 idle
       cycles. Its cells count against the 300-cell limit when
       ``OPEN_LINES`` is chosen (at most 10).
     - ECO 2 revision: a bench case of a stale line after a barrier, and the
       ECO script's report of cells added and moved in each lane
     - not yet run: ECO 2 is not built (next stepping)
   * - R3-1
     - The strip's height, its 48% utilization and the check fence were
       derived without the copy. The copy adds about 651 um2 of placed cells
       (1,664 flops, 64 clock gates and their scan cells), 2.9 points of the
       22,165 um2 of core less macros, so the placed strip reads 44.63% and
       about 50.4% after a tree that adds the plan's 13%. The fence grows to
       about 32 columns and the gap beside the mask register file shrinks
       from 25.3 um to 9 to 15 um.
     - serious
     - The strip is ten rows taller, 479.358 by 58.32 um, sized for 48%
       after a clock stage that adds 14%. The fence has 30 columns from
       x = 78.8 to 400.6 um, 19.9 um east of the mask register file, as the
       plan states.
     - the merge partition's clock stage and ``make utilization`` on its
       database (``DB=4_cts``)
     - open: the 58.32 um strip read 48.19% and 47.91% after the tree
       (runs ``merge_clock_c`` and ``merge_clock_e``) but did not route. The
       strip is now 78.84 um tall for its wiring and reads 29.67% placed and
       33.46% after the tree (``merge_clock_f``, ``runs/merge_route_b.rst``),
       a miss listed in ``signoff/pending``
   * - R3-2
     - Nothing in the bench checks that an entry's copy equals its compare
       tag. The only check is the port comparison against the RTL without
       the copy, which stops serving once the ports are meant to differ
       (the ECO revisions).
     - minor
     - A checker bound into ``merge_pending`` (``tests/check_merge_lines.sv``)
       holds, in every cycle, the copy's line of each held entry and the line
       of each granted drain to that entry's tag. The signoff bench reaches
       nothing inside the design, so ``make merge-lines`` builds the top
       bench with the checker and runs it apart from signoff. The Murphi
       model's list of omissions says why it leaves the copy out
       (``doc/ordering.rst``).
     - ``make merge-lines`` (the seven bench runs that drain entries, all 64
       entries in use in ``+test=credits``), ``make merge-lines-bad`` (a line
       written into entry ``e ^ 1``, and one read from entry ``r ^ 1``, in a
       copy of ``merge_lines``), ``make merge-compare``
     - passes: ``make merge-lines`` checks 4,258 granted drains and 482,351
       held entry cycles. ``make merge-lines-bad`` fails the stores run at
       70 ns on the held-entry message for the written neighbour and at
       80 ns on the drain message for the read neighbour. Neither is in
       ``make test``, because each builds the bench in over two minutes
   * - R4-1
     - After a reset is released, ``cdc_run_h`` is 1 while ``cdc_rst_h_n``
       is still 0. A second reset in that window found the fabric half's
       clear already given, so ``cdc_run_h`` rose without a new handshake.
       A fabric reset of 5 ns, a second one of 1.5 ns 8 ns after it, and a
       HOLD write in the first ``hclk`` cycle after: the write waits with
       ``ahb_hreadyout`` low for good, and the core half takes commands that
       were never issued.
     - serious
     - A four-phase handshake between ``cdc_run_h`` and its echo from the
       core half (``run_echo_c``, back through ``u_echo_to_hclk``), so a
       level left by an earlier reset never counts as the answer. A core
       access in WAIT ends with ERROR if the crossing is cleared without an
       answer.
     - ``+test=resetpairs`` (fabric and core resets in all four orders, the
       second swept over 0 to 20 ns after the first's release, an access in
       the first cycle after), ``make directed``
     - passes; before the fix 23 of 164 cases hung
   * - R4-2
     - With 48 or more entries in use every entry was first class, ties went
       to the lowest entry number, and new writes take the lowest free
       entry. Four lanes writing new lines while the scratchpad withholds
       credits for 400 cycles: entries 0 to about 6 rotate and a write in a
       higher entry still waits 5,726 cycles later.
     - serious
     - Entries with a held read or past expiry rank ahead of all others by
       the timer ticks they have been open, and a full buffer no longer
       ranks an entry. ``doc/plan.rst`` (Ordering) derives the bound from
       the merge input register with a full buffer (453 cycles with the
       turns of reads and first-class drains of R5-1).
     - ``+test=writedrain`` (its last phase, every write within 300 cycles
       of its beat or of the end of the stall), ``make model``
     - passes; before the fix 53 of 2,000 writes were late, the worst by
       3,687 cycles
   * - R4-3
     - Stores done covers every store descriptor pushed to the lane, so
       software that pushes the next store (double buffering) before the
       barrier for the previous one waits for both, and for ever when the
       engine offers the next store's beats only after the barrier.
     - minor
     - No change to the rule, which the specification states. The software
       notes in ``doc/integration.rst`` say to push a producing lane's next
       store only after its stores done has been seen.
     - documents only
     - closed in the documents
   * - R4-4
     - A request formed before a short ``rst_n`` pulse can still be on
       ``sp{g}_req_valid`` at the first two or three ``clk`` edges after the
       fall, with ``rst_n`` high again, and so can ``te{l}_ld_valid``,
       ``te{l}_st_ready`` and ``sp{g}_rsp_ready``. A scratchpad reset only
       while ``rst_n`` is low takes that request after the reset, and the
       documents said these outputs are 0 under reset.
     - minor
     - The documents give the window for all four handshakes, and the
       scratchpad and engines drop transfers at those edges. The bench's
       port models follow that rule.
     - ``+test=shortreset`` (five pulses of 0.2 to 2 ns in mid-traffic,
       then a checked workload and a count of 32 requests a port with
       credits withheld)
     - passes; returns at those edges are not exercised, since the
       scratchpad model presents none there
   * - R5-1
     - The port kept its last credit for a waiting first-class drain, and
       with 48 or more entries in use every entry is first class. Port 1
       returns a credit 1 to 3 cycles after each request, never two within
       3 cycles, while lanes 0 to 2 store 2,500 elements each, one a line of
       group 1. Lane 3's read of a line of group 1, and its write of that
       line behind it, left 20,912 and 20,919 cycles after lane 3's release,
       once the stores had ended.
     - serious
     - Reads and first-class drains of a port take turns while both wait
       (``read_turn`` in ``merge_pending``). In the reads' turn a read goes
       ahead of a presented first-class drain, which stays presented for
       one more cycle. ``doc/plan.rst`` (Ordering) derives 16 grants on the
       port for such a read, and 453 cycles for a write from the merge
       input register. Released reads then still went ahead of new reads
       (R5-2).
     - ``+test=scarceread`` (read within 64 cycles of the release, write
       within 600 cycles of its beat, while lanes 0 to 2 still store),
       ``make directed``
     - passes, read 13 to 14 and write 134 to 261 cycles over 24 seeds;
       fails on cdf3f54 (``make directed-base``)
   * - R5-2
     - Released reads went ahead of new reads on a port. Lane 0 stores
       2,500 elements of 8 bytes, one a line of group g, while lanes 1 and
       2 load its even and odd lines 24 elements behind, so every load is
       held and released by a drain. Lane 3's load of another line of the
       group, and its store of that line behind it, left about 3,540 and
       3,520 cycles later, once lanes 1 and 2 had about 10 loads left.
     - serious
     - Released and new reads of a port take turns while both wait
       (``new_turn_q`` in ``merge_arb``). A released read that waits its
       turn still blocks every newer entry of its line. ``doc/plan.rst``
       (Ordering) derives 32 grants on the port for any read, and the
       write's bound grows by as much.
     - ``+test=releasedread``, ``make directed``
     - passes, read 13 to 14 and write 97 to 146 cycles over 8 probes;
       fails on e7778c1 (``make directed-base``)
