Top placement on the 255.42 um die
==================================

The top was placed on the floorplan of ``runs/top_floorplan_b.rst`` with the
usual stages (``make top-place``, four threads), both corners, ideal clocks
and placement parasitics, so every figure here is an estimate. Runs 1 to 3
read the partition models written from copies of the placed databases of
``lane_place_e`` and ``merge_place_b``. That merge model asks for its reset
834.5 ps before the clock edge (803 ps in ``top_place_a``). Run 4 repeats
run 3 on the partitions' current placed databases: the lane of
``lane_place_e`` placed again with the layout-mode ``scan_en`` multicycle
(``runs/lane_clock_a.rst``) and the merge partition of ``merge_place_c``.

``top_place_b`` ended at -124.0 ps on the staging words into the crossing
(``u_ahb`` to ``u_cdc/cmd_data``) after the last legalisation moved cells of
the west fence by up to 65 um, with ``scan_en`` left out of the figures.
Three runs of changes followed, and a fourth with the current partitions.

.. image:: top_place_c.png

Why the last legalisation moved fence cells so far
--------------------------------------------------

The fence was not too full. In ``top_place_b`` its cells took 56% of the
7.5 um column west of the queue memory and 35% of the area east of it. Two
other things put cells where the detailed placer could not leave them:

* The global placer does not count a fixed memory inside a region as
  occupied, and the fence covered the queue memory. Fence cells were spread
  over the memory and later pushed to either side of it, which split the
  AHB-Lite slave into the column and the east part.
* The detailed placer keeps every cell that is not in a group out of the
  group's region. A repair buffer joined the fence only when every cell on
  its nets was fenced, so a chain or tree of buffers never joined, because
  each buffer had another free buffer as a neighbour. Such buffers over the
  memory were thrown out of the fence to its east edge (x = 89 um) or above
  it into the west end channel (x = 1 to 5 um, y = 102 to 106 um)::

    65.5 um  u_ahb/load_slew3970  (24.50, 59.27) -> (89.64, 59.67)
    64.3 um  u_ahb/load_slew3900  (24.73, 61.66) -> ( 3.24, 104.49)

  Descriptor link repeaters, on the other hand, joined the fence because
  their only standard-cell neighbour was fenced, and the legalisations
  pulled them back into it from along their wire, 78 to 126 um.

The fixes are in the floorplan and in ``groups.tcl``. The memory stands
against the west edge and the fence lies east of it
(``runs/top_floorplan_b.rst``). A buffer that the flow adds joins the fence
when it stands in the fence or west of it in the band, which covers the west
pins and the memory, and stays free elsewhere.

The last legalisation of run 3 moves cells by 32.4 um at most (38.1 um in
run 4). The first one, after design repair, moves return-port buffers 52.3 um
up from the south margin into the band, as before. The furthest moves are
hold buffers on the queue memory's inputs and their neighbours
(``3_place_moves.rpt`` of run 3)::

    32.44 um  west  u_descq/hold4491
    32.12 um  west  u_descq/hold4753
    23.27 um  west  u_ahb/_2723_

Hold repair adds 489 buffers, 175 of them on the memory's inputs, and the
5 um of the fence next to the memory's pin edge is 96% full while the fence
as a whole is 41% full. No path through these cells is near failing.

Crossing words and scan enable
------------------------------

``stage_words`` now selects each staging word with a lane select of its own,
one flop per word loaded with the address and marked ``keep``
(``rtl/top_ahb.v``). Synthesis keeps all 28 copies (5,745 flops, from
5,717). Each copy drives 32 gates of the AND-OR that forms the word, so the
path into ``u_cdc/cmd_data`` is a flop, one fanout buffer and two gates::

    u_ahb/stage[0].slot[3].lane_select$_DFFE_PP_/QN   131.7  131.7 ^
    fanout4171/Y (BUFx3_ASAP7_75t_R)                  190.6  322.4 ^
    u_ahb/_3422_/Y (OAI22x1_ASAP7_75t_R)              141.7  464.1 v
    u_ahb/_3423_/Y (AO221x1_ASAP7_75t_SL)              55.3  519.4 v
    u_cdc/cmd_data[113]$_DFF_P_/D                       1.4  520.8 v
                                                      399.6   slack (MET)

A random comparison of the new and old ``top_ahb`` (400,000 cycles, every
output compared each cycle) found no difference, and a copy whose lane 2
selects decoded lane 1 gave 127,892 misses.
``signoff run signoff/agu_top.toml --only design,bench`` passed (design 14
of 14, bench 16 of 16, 271.47 GB/s).

``repair_design`` now works with a fanout limit of 32, set in the stage
only. It builds ``scan_en`` into a tree of 228 buffers in up to nine levels
over 5,810 loads, where slew repair alone had strung it through a chain of
about 30 buffers. The limit also trees the crossbar's selects (about 520
loads each). In the layout mode the SDC now gives ``scan_en`` a bound of ten
functional periods from the port. A multicycle of ten, as in the partitions,
was tried first and failed, because ``scan_en`` is timed against both clocks
and the crossing's bound of 943 ps outranks a multicycle on its paths from
``hclk`` into ``clk`` (run 2 below). Sign-off holds ``scan_en`` constant in
both of its modes. The last flop sees ``scan_en`` 1,362.8 ps after the
clock edge, 189 ps of input delay included.

The merge model asks for ``rst_n`` 834.5 ps before the edge, and in run 1
the merge partition's reset copy, an SDFHx1 in LVT beside the pin, missed by
13.9 ps. Repair never resizes a scan flop, so every partition's copy is now
an SDFHx4 in SLVT (five flops)::

    u_reset/merge_rst_n$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)   44.6   44.6 ^
    u_reset/_55_/Y (INVx2_ASAP7_75t_SL)                    27.3   71.9 v
    u_merge/rst_n (agu_merge)                                0.9   72.8 v
    library setup time                                    -834.5   80.5
    slack (MET)                                                      7.7

Runs
----

===== ======================================================= ========= ========== ======== =====================
run   change                                                  WNS at SS TNS at SS  hold, FF worst endpoint
===== ======================================================= ========= ========== ======== =====================
b     ``top_place_b``, 265.14 um die                          -124.0 ps -5.623 ns  +9.5 ps  ``u_cdc/cmd_data[214]``
1     new floorplan, fence east of the memory, buffers join   -13.9 ps  -0.044 ns  +12.1 ps ``u_merge/rst_n``
      by location, fanout limit, per-word lane selects
2     reset copies in SDFHx4 SLVT, ``scan_en`` multicycle     -278.1 ps -9.108 ns  +10.4 ps ``u_merge/scan_en``
      of ten in the layout mode
3     ``scan_en`` bound of ten periods from the port          -12.0 ps  -0.030 ns  +10.4 ps ``sp1_rsp_ready``
4     run 3 with the current partition models                 -20.1 ps  -0.027 ns  +10.9 ps ``sp1_rsp_ready``
===== ======================================================= ========= ========== ======== =====================

Run 2 read 4,148 failing endpoints before repair, all on ``scan_en`` into
``clk`` under the crossing's bound, and repair resized 552 cells on them in
vain. Run 3 holds the flow as committed, and run 4 is the placed database
that ``build/agu_top`` now holds.

Results
-------

===================================== ================== ================== ==================
figure                                ``top_place_b``    run 3              run 4, current
                                                                            partitions
===================================== ================== ================== ==================
die                                   514.08 x 265.14 um 514.08 x 255.42 um 514.08 x 255.42 um
flops at synthesis                    5,717              5,745              5,745
cells (with taps and end caps)        30,575             29,665             29,678
cell area                             4,084.4 um2        4,036.3 um2        4,042.2 um2
utilization                           13.11%             13.08%             13.10%
setup WNS at SS                       -124.0 ps          -12.0 ps           -20.1 ps
setup TNS at SS                       -5.623 ns          -0.030 ns          -0.027 ns
hold WNS at FF                        +9.5 ps            +10.4 ps           +10.9 ps
unplaced cells                        0                  0                  0
largest move, last legalisation       65.2 um            32.4 um            38.1 um
``u_cdc/cmd_data`` (worst bit)        -124.0 ps          +399.6 ps          +362.6 ps
``u_merge/rst_n``                     +16.2 ps           +7.7 ps            +175.3 ps
``ahb_hrdata`` (worst bit)            +218.3 ps          +128.0 ps          +150.7 ps
``scan_en``                           -3,013 ps, left    met, ten periods   met, ten periods
                                      out                in the layout mode in the layout mode
===================================== ================== ================== ==================

The merge model of ``merge_place_c`` asks for its reset 634.5 ps before the
edge. The worst paths of run 4 at SS::

    sp1_rsp_ready (output)                445.0  465.1  -20.1 (VIOLATED)
    u_xbar/lane_data[503]$_DFF_P_/D       886.7  892.2   -5.6 (VIOLATED)
    u_merge/sp0_req_credit (agu_merge)    565.0  566.7   -1.6 (VIOLATED)
    sp0_rsp_ready (output)                445.0  443.0    2.0 (MET)

``u_merge/sp0_req_credit`` is fed straight from its port. The port's driver
takes 96.7 ps into the merge pin, and the merge model asks for the credit
350 ps before the edge, so the 470 ps budget leaves 1.6 ps too little. That
belongs to the merge partition's input.

The port readies come from the crossbar's request registers through the
grant logic, and the other start point on them is the top's own core reset
copy. That single flop stands in the fence and reaches the ready gates of all
four ports across the band. The gate at the end of that wire took 232 ps in
run 1, and the path read -33.6 ps in run 2. A copy of the core reset kept
for the crossbar and placed with it, as for the partitions, would take this
path off the fence. It needs a port on
``top_reset`` and its wiring in ``rtl/agu_top.v``.

Not run: clock tree, routing, and any sign-off check beyond ``design`` and
``bench``. The partition models come from placed databases with ideal
clocks, and the memories have a typical view only.
