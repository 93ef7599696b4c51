Lane sizing by open lines
=========================

The lane's size was to be set by the number of open lines in ``lane_coalesce``
(``OPEN_LINES``, planned 8, accepted 4 to 12), chosen at the first synthesis to
bring the lane nearest its estimate of 23,000 cells. We synthesized the lane at
five settings and ran the strided and unit-stride testbench runs at the three
lowest. Every figure below comes from the lane RTL of commit ``b29bd7a``, which
is the same as at ``311c6e6``.

Synthesis
---------

The lane was synthesized with ``flow/synth/synth.tcl`` alone, without a
layout stage. Cells exclude the two memories. The area is the standard-cell
area at SS, and the coalescer's cells are counted from the hierarchical
netlist, in which every ``lane_*`` unit is kept as a module.

========== ====== ===== ================ ========== ================
OPEN_LINES cells  flops cell area (um2)  SLVT share coalescer cells
========== ====== ===== ================ ========== ================
4          47,723 8,874 6,193.4          34.2%      1,088
6          47,954 8,943 6,242.6          30.5%      1,407
8          48,512 9,011 6,382.9          32.5%      1,741
10         48,961 9,080 6,438.2          34.5%      2,166
12         49,304 9,148 6,429.8          32.2%      2,790
========== ====== ===== ================ ========== ================

The report for 4 open lines (``synth_cells.txt``)::

   level                    agu_lane
   cells                    47723
   macros                   2
   flops                    8874
   cell_area_um2            6193.4
   lvt                      10994
   rvt                      20428
   slvt                     16301
   slvt_pct                 34.2

Each open line holds a 26-bit tag, a 6-bit slot and two flags, so the flop
count rises by 34 a line (34.25 over the range, with the wider victim
counter). Over the whole range the lane grows by 198 cells
a line ((49,304 - 47,723) / 8), and the coalescer alone by 213. The coalescer
grows faster at the top of the range, by 160 cells a line from 4 to 6 and by
312 from 10 to 12.

Units whose RTL does not depend on ``OPEN_LINES`` still move between
settings, because their mapping varies with the rest of the netlist. The store
rotator ranges from 8,207 to 8,522 cells, so the lane total carries about 300
cells of mapping variation, and the cell area at 12 lines comes out below that
at 10. A setting repeats exactly, and a second run at 8 open lines gave an
identical netlist. The SLVT share follows the mapping and shows no trend.

Where the cells are
-------------------

At the planned 8 open lines the lane splits as follows.

=================== =================== ====== ===== ========
unit                module              cells  flops share
=================== =================== ====== ===== ========
load rotator        lane_load_rotate    13,990 2,057 28.8%
staging             lane_staging        11,887 2,773 24.5%
store rotator       lane_store_rotate    8,522   515 17.6%
element queue       lane_element_queue   3,872 1,336  8.0%
request             lane_req             3,771 1,220  7.8%
address generator   lane_addrgen         3,571   277  7.4%
coalescer           lane_coalesce        1,741   308  3.6%
descriptor          lane_desc            1,141   522  2.4%
lane glue           agu_lane                17     3  0.0%
total                                   48,512 9,011
=================== =================== ====== ===== ========

The two rotators and the staging unit hold 71% of the lane. The staging
flops include the four-line return buffer (2,048 data flops), which was added
after the estimate.

Strided throughput
------------------

The strided run loads three transposed walks in each lane, one of each kind
below. Every walk covers tiles of 8 rows of one line each, and the inner loop
walks down a column, so a tile needs 8 open lines to fetch each of its lines
once.

============ ================== ===== ========
element      columns x rows     tiles elements
============ ================== ===== ========
fp32 (4 B)   16 x 8             4     512
fp64 (8 B)   8 x 8              8     512
16 B         4 x 8              16    512
============ ================== ===== ========

The testbench was built with Verilator from the file lists of
``designs/agu_top.json`` at each setting and run at the sign-off period of
0.943 ns.

========== ==================================== ===================== ======
OPEN_LINES strided_elements_per_lane_cycle      unit_stride_gb_per_s  result
========== ==================================== ===================== ======
4          1.0000                               271.47                pass
6          1.0000                               271.47                pass
8          1.0000                               271.47                pass
========== ==================================== ===================== ======

The strided figure does not drop at 4 or 6 lines, and all three settings give
the same window (cycles 550 to 2082, 6,132 elements). Below 8 open lines the
round-robin replacement evicts every line of a column before the next column
comes back to it, so every element misses and opens its own line. The
scratchpad model of the testbench accepts a line request from every lane every
cycle, as in the unit-stride run, so the element rate holds and the cost shows
only in line requests and staging slots.

We counted the request handshakes (``req_valid`` and ``req_ready`` of each
lane in ``agu_top``) and the coalescer allocations in a wrapper around
``agu_top_tb`` that was built only for this count. Every lane gave the same
figures::

   OPEN_LINES 4:  COUNT lane 0 requests 1536 allocations 1536
   OPEN_LINES 8:  COUNT lane 0 requests 224 allocations 224

Split by walk, from the replacement rule, which gives the same totals:

========== ============= ============= ============= =========
OPEN_LINES fp32 walk     fp64 walk     16 B walk     lane total
========== ============= ============= ============= =========
4 or 6     512           512           512           1,536
8 to 12    32            64            128           224
========== ============= ============= ============= =========

At 4 or 6 open lines a transposed walk therefore reads 16 (fp32), 8 (fp64) or
4 (16 B) times as many lines from the scratchpad, and the lane as a whole 6.9
times as many in this run.

Commands
--------

We set ``parameters`` in ``flow/agu_lane/setup.tcl`` to an empty list, so that
the default of ``OPEN_LINES`` in ``rtl/agu_lane.v`` applies, and changed that
default in a copy of ``rtl/agu_lane.v`` for each setting. Synthesis, from a
worktree at ``b29bd7a``, two runs at a time on two pinned threads each::

   LEVEL=agu_lane OUT_DIR=<out> YOSYS_MAX_THREADS=2 \
     RTL_FILES="<copy>/agu_lane.v rtl/lane_addrgen.v rtl/lane_coalesce.v rtl/lane_desc.v
       rtl/lane_element_queue.v rtl/lane_load_rotate.v rtl/lane_req.v rtl/lane_staging.v
       rtl/lane_store_rotate.v rtl/agu_sram_64x256.v rtl/agu_regfile_64x64.v
       rtl/agu_clock_gate.v rtl/agu_sync.v" \
     taskset -c 11,12 yosys -c flow/synth/synth.tcl

The unit figures come from ``stat`` with the SS libraries on the
hierarchical ``1_synth.v``. The testbench::

   verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --top-module agu_top_tb \
     <bench files> <design files, lane from the copy> \
     tb/kit/ICGx1_ASAP7_75t_R.v rtl/macros/*.v
   Vagu_top_tb +test=strided +period_ns=0.943
   Vagu_top_tb +test=workload +period_ns=0.943

Conclusion
----------

* 4 open lines brings the lane nearest its estimate, at 47,723 cells. That is
  24,723 cells (2.07 times) above 23,000.
* The parameter moves the lane by about 200 cells a line, 1,581 cells over
  the whole accepted range. That is 6% of the gap at 4 lines, and no setting
  brings the lane near its estimate. The two rotators and the staging unit
  alone come to 34,399 cells at 8 open lines.
* Fewer than 8 open lines costs no strided throughput in the testbench
  (1.0000 elements a lane cycle at 4, 6 and 8 lines, all runs passing). It
  multiplies the line requests of the transposed walks by 4 to 16 (1,536
  instead of 224 a lane in the strided run), and the testbench scratchpad
  serves that without stalling, so the run does not show what the extra reads
  cost under contention.
* The ECO 2 revision adds a 5-bit idle counter per open line and limits the
  setting to at most 10 (``doc/design_review.rst``, R2-5). That limit was not
  checked here.

Not checked
-----------

* No setting was placed or timed. The figures are synthesis figures only.
* The testbench ran at 4, 6 and 8 open lines only, with seed 1.
* Line requests were counted in simulation at 4 and 8 open lines. The figure
  for 6 comes from the replacement rule only.
