Bawku-AGU timing constraints
============================

Bawku-AGU has two clocks and two modes. The core clock ``clk`` reaches the
four lanes, the merge partition and most of the top. The fabric clock ``hclk``
reaches only the AHB-Lite slave, the fabric half of the register crossing and
the fabric reset synchronizer, all in the top. The two clocks are
asynchronous.

======== ======== ======== ========= ========================================
clock    port     ``func`` ``shift`` levels
======== ======== ======== ========= ========================================
``clk``  ``clk``  943 ps   10 ns     ``agu_lane``, ``agu_merge``, ``agu_top``
``hclk`` ``hclk`` 2.0 ns   10 ns     ``agu_top``
======== ======== ======== ========= ========================================

In ``shift`` the scan enable ``scan_en`` is 1. SDC values are in ps and fF, as
in the ASAP7 Liberty files.

Files and modes
---------------

Each level has one SDC for both modes.

================================= ============================================
file                              contents
================================= ============================================
``constraints/agu_lane.sdc``      lane partition
``constraints/agu_merge.sdc``     merge partition
``constraints/agu_top.sdc``       top, with the resets and the clock crossings
``constraints/agu_mode.tcl``      mode, periods and port driver
``constraints/agu_variation.tcl`` uncertainty and on-chip variation
================================= ============================================

The mode is taken from ``SIGNOFF_MODE`` when it is set, else from the Tcl
variable ``::agu_sdc_mode``, else it is ``func``. Three values are accepted:

* ``func`` holds ``scan_en`` at 0 by case analysis.
* ``shift`` holds ``scan_en`` at 1 and runs both clocks at 10 ns.
* ``layout`` has the ``func`` clocks and budgets and leaves ``scan_en`` free,
  with an input delay, so that the layout flow times the shift paths at the
  core period and repairs their hold. The flow sets ``::agu_sdc_mode`` to
  ``layout`` before it reads the SDC.

In ``layout`` the paths from ``scan_en`` get ten core periods for setup and
keep their hold check at the same edge (a multicycle of 10 and 9 in the
partitions, a bound from the port at the top, where the crossing's
one-period bound would otherwise win). ``scan_en`` changes only while the
tester shifts, and shift runs at 10 ns, which the ``shift`` mode times in
full. Without this, repair after the clock tree spent its effort on clock
gate ``SE`` pins that missed by up to 278 ps at the functional period
(``runs/lane_clock_a.rst``). Sign-off never reads the ``layout`` branch.

Timing views of a partition are written with ``::agu_sdc_views`` set to 1,
which drops every ``set_driving_cell``. Otherwise ``write_timing_model`` adds
the clock driver's delay (about 25 ps) to every arc, and the top reads hold at
the partition pins as better than it is.

Every port delay is given through ``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``, so once the clock tree is built a budget counts from
the mean clock arrival at the level's registers. The flow must read the SDC
again after clock tree synthesis, with ``::clock_tree_built`` set to 1.

Variation
---------

* Uncertainty is 28 ps for setup and 8 ps for hold on every clock, in both
  modes.
* Cell and net delays are derated by 5%, early and late.
* ``fakeram7_64x256`` and ``fakeregfile_64x64`` have a typical view only. Their
  cell delays are derated by 10%, early and late, by lib cell. Every slack
  through them is an estimate.

Top port budgets
----------------

These are the specification's budgets. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and minimum delays are 0.

=================================== ======== ================= =================== =====
ports                               clock    ``func``          ``shift``           load
=================================== ======== ================= =================== =====
``te*``                             ``clk``  330 ps            2.0 ns              4 fF
``sp*``                             ``clk``  470 ps            2.0 ns              10 fF
``ahb_*``                           ``hclk`` 1.0 ns            2.0 ns              5 fF
``scan_in[7:0]``, ``scan_out[7:0]`` ``clk``  189 ps            2.0 ns              4 fF
``scan_in[8]``, ``scan_out[8]``     ``hclk`` 400 ps            2.0 ns              4 fF
``scan_en``                         both     case analysis     case analysis |
``rst_n``, ``hresetn``              none     ``set_max_delay`` ``set_max_delay`` |
=================================== ======== ================= =================== =====

The scan ports have no functional budget. Outside ``shift`` they keep the share
of the period that they have in ``shift`` (a fifth), so that their paths stay
timed. The top's configuration states this as ``input_pct`` and ``output_pct``
of 20. In ``layout`` mode ``scan_en`` takes the same share on both clocks.

Partition port budgets
----------------------

A partition's port budget is the top's budget plus what the top spends between
the partition pin and the far end, plus a margin. We size the top's part from
the ASAP7 SS Liberty (RVT):

* a flop's clock to output is about 65 ps and its setup about 29 ps;
* a ``BUFx2`` driving 10 fF takes about 62 ps;
* a repeated wire on M4 to M6 takes about 85 ps per 100 um (one ``BUFx4``
  stage and the wire at the platform's 32 ohm/um and 0.17 fF/um).

The margin of 30 ps covers the difference between the top's mean clock arrival
and the arrival at the partition's registers.

Edge ports
~~~~~~~~~~

The lane's ``te_*`` ports go straight to the top's ``te{l}_*`` ports on the
north edge, and the merge partition's ``sp{g}_req_*`` ports go straight to the
top's ``sp{g}_req_*`` ports on the south edge. The top spends one port buffer
and a wire of at most 10 um on each, 40 ps in all.

=============== ========== ========== ====== ================
partition ports top budget top wiring margin partition budget
=============== ========== ========== ====== ================
lane ``te_*``   330 ps     40 ps      30 ps  400 ps
merge ``sp*``   470 ps     40 ps      30 ps  540 ps
=============== ========== ========== ====== ================

The lane therefore has 943 - 28 - 400 = 515 ps from ``te_ld_ready`` to its
registers, and the merge partition 375 ps from its port output registers to
``sp{g}_req_*``.

Inner links
~~~~~~~~~~~

All other partition ports meet another partition or a top unit through top
wiring: the lane's ``req_*``, ``rsp_*``, ``desc_*``, ``hold``, ``err_clear``,
``busy``, ``error``, ``st_idle``, ``rst_n`` and scan ports, and the merge
partition's ``lane{l}_req_*``, ``wr_idle``, ``rst_n`` and scan ports. Each one
runs from a register to a register, so we split the 915 ps that the
uncertainty leaves into three shares.

============================================= ======
share                                         time
============================================= ======
driving side, clock to the partition pin      200 ps
top wiring and the level margin               300 ps
receiving side, partition pin to the register 415 ps
============================================= ======

A partition input has an input delay of 200 + 300 = 500 ps, and a partition
output an output delay of 300 + 415 = 715 ps. The shares hold for the longest
links of the floorplan:

* Lane 1 and 2 requests reach the merge strip's north edge across the 28 um
  crossbar band through one repeater (about 60 ps).
* Lane 0 and 3 requests run through the south corners into the strip's short
  edges, about 100 um (about 130 ps).
* The descriptor bus runs from ``top_descq`` in the west corner to lane 3,
  about 350 um or 300 ps. It starts at a top register, which uses only 65 ps
  of the 200 ps driving share, so 435 ps is left for the wiring and the
  margin.
* Returns leave the crossbar output register in the band and reach the lanes'
  south edges within about 100 um.

The partition's ``rst_n`` is the exception. It loads every flop of the
partition (8,660 in the lane at synthesis), so the partition needs most of the
period for its buffer tree. Each copy is a register of ``top_reset`` that the
top places next to its partition, so the top needs only the clock to output
(65 ps), at most 100 um of wire (85 ps) and the margin (30 ps). The input
delay of ``rst_n`` is therefore 200 ps, which leaves 715 ps inside the
partition.

In ``shift`` every partition port has 2.5 ns, the top's 2.0 ns plus 0.5 ns for
the top wiring.

Loads are 4 fF on the lane's ``te_*`` outputs and 10 fF on every other
partition output, which covers about 50 um of wire to the first top repeater.
The ``shift`` limit is 4 fF, so the same loads serve both modes.

Minimum delays at the partition pins are 0. The top times the same pins again
through the partition's Liberty and pads its own wiring where a partition's
clock arrives late.

Exceptions
----------

The design has no multicycle path and no false path within one clock. Each
exception below has its reason in a comment right above it in the SDC.

============================================================================= ====== ========= ============================================================
exception                                                                     levels modes     reason
============================================================================= ====== ========= ============================================================
``set_case_analysis 0`` on ``scan_en``                                        all    ``func``  functional capture through the scan muxes' data inputs
``set_case_analysis 1`` on ``scan_en``                                        all    ``shift`` scan muxes on their scan inputs, clock gates open
``set_max_delay 943`` from ``rst_n`` and ``hresetn`` to the ``DFFASR*`` flops top    both      asynchronous reset pins, recovery bounded to one core period
``set_false_path -hold`` on the same paths                                    top    both      release is resynchronized by the second stage
``set_max_delay 943`` from ``hclk`` to ``clk``                                top    both      toggles into ``agu_sync`` and held words (see Crossings)
``set_false_path -hold`` from ``hclk`` to ``clk``                             top    both      asynchronous clocks have no hold relation
``set_max_delay 943`` from ``clk`` to ``hclk``                                top    both      toggles into ``agu_sync``, held answers (see Crossings)
``set_false_path -hold`` from ``clk`` to ``hclk``                             top    both      asynchronous clocks have no hold relation
============================================================================= ====== ========= ============================================================

Every ``set_max_delay`` has ``-ignore_clock_latency``. The raw resets load only
the asynchronous-reset flops of the two reset synchronizers in ``top_reset``
(``core_meta_n``, ``core_sync_n``, ``fabric_meta_n``, ``fabric_sync_n``).
These are the only ``DFFASR*`` flops in the design, so the SDC finds them by
cell. Assertion is asynchronous, and the logic behind the synchronizers resets
synchronously while the reset is held.

Crossings
---------

Every path between ``clk`` and ``hclk`` ends in one of these places.

=================================================================================================== ======== ============ ============================================
source                                                                                              to       scheme       destination
=================================================================================================== ======== ============ ============================================
``u_cdc.request``                                                                                   ``clk``  synchronizer ``u_cdc.u_request_sync``
``u_cdc.answer``                                                                                    ``hclk`` synchronizer ``u_cdc.u_answer_sync``
``u_reset.core_reset_long``                                                                         ``hclk`` synchronizer ``u_reset.u_core_to_hclk``
``u_reset.cdc_rst_c_n``                                                                             ``hclk`` synchronizer ``u_reset.u_core_half_to_hclk``
``u_reset.cdc_run_h``                                                                               ``clk``  synchronizer ``u_reset.u_fabric_to_clk``
``u_reset.run_echo_c``                                                                              ``hclk`` synchronizer ``u_reset.u_echo_to_hclk``
``u_cdc.op_hold``, ``lane_hold``, ``word_hold``, the ``u_ahb`` staging words and their lane selects ``clk``  qualified    ``u_cdc.cmd_op``, ``cmd_lane``, ``cmd_data``
``u_cdc.answer_error``, ``answer_rdata``                                                            ``hclk`` qualified    ``u_cdc.done_error``, ``done_rdata``
=================================================================================================== ======== ============ ============================================

The reset levels form a handshake, and each is held until the other side has
answered it:

* Either reset first holds the clk half in reset (``cdc_rst_c_n`` low). A core
  reset does so directly and raises ``core_reset_long``, which hclk sees
  because it stays high for at least three ``clk`` cycles. Both resets drop
  ``cdc_run_h``, and the clk half stops once it sees that.
* ``cdc_run_h`` and ``run_echo_c``, the clk side's registered copy of it, form
  a four-phase handshake. ``cdc_run_h`` falls only once the echo has answered
  its last rise, and rises only once the echo has answered its fall, the hclk
  half has been cleared after that answer and ``core_reset_long`` has fallen.
  Every level of the echo therefore answers the current reset, and a low echo
  left from an earlier reset is never taken as the answer to a later one.
* A fabric reset must stop the hclk half at once, so it clears
  ``u_echo_to_hclk`` to 1 for its two ``hclk`` edges and ``cdc_run_h`` falls
  without waiting. The high level that it cuts short lasts at least one
  ``hclk`` period, so the clk side still sees it. The echo sampled after the
  reset is never older than that level, which holds for a ``clk`` period
  below 1.5 ns.
* The hclk half is held in reset (``cdc_rst_h_n`` low) while it sees the clk
  half stopped or the echo low, so it runs only after the echo has answered
  the release.
* ``core_reset_long`` stays high until the clk side has seen ``cdc_run_h``
  low, and the clk half is released only once it then sees ``cdc_run_h``
  high. ``u_fabric_to_clk`` and ``u_core_half_to_hclk`` have no reset, so the
  echo follows every level of ``cdc_run_h``.

A request toggled before either reset is therefore never taken by the clk half
after that reset, and a second reset that starts before the crossing has
restarted gets a handshake of its own, whatever the widths of the resets and
their phases against either clock. The slave also ends a transfer with ERROR
when the hclk half is cleared while its request is out without an answer.

The 943 ps bound on the held words is what makes the qualified crossings safe:

* For a request, the fabric half loads ``op_hold``, ``lane_hold``,
  ``word_hold`` and the lane selects, which pick the staged words of one lane,
  and toggles ``request`` on one ``hclk`` edge. The staged words change only
  while no request is out (``cdc_busy`` low), through DESC writes, which the
  slave holds off while the crossing is busy, or through the clear of a fabric
  reset, which waits for the request to end. The request ends with its answer
  or with the clear of the hclk half, and that clear comes only while the clk
  half is stopped. The core half loads ``cmd_*`` through ``u_capture_gate``
  once ``request_seen`` differs from ``answer``, at least two ``clk`` edges
  after the toggle reaches the first synchronizer stage. Words that arrive
  within 943 ps are then stable for a whole period before that edge, and stay
  so until the core half has answered or been stopped.
* For an answer, the core half loads ``answer_rdata`` and ``answer_error`` on
  the edge that toggles ``answer`` and holds them until the next command,
  which cannot start before ``done``. The fabric half reads them two ``hclk``
  edges (4 ns) after the toggle is first sampled.

The bench runs ``ahberrors``, ``corereset`` and ``fabricreset`` drive accesses
through this crossing in every cycle, but the bound itself rests on this
argument and on the sign-off timing.
