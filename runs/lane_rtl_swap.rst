Staging buffer with the half swap behind its flops
==================================================

The lane's staging buffer now stores each returned line in order and makes
the odd-slot half swap where the line leaves the buffer. The RTL of
``8a3aaed`` was synthesized and placed with ``make synth-agu_lane`` and
``make place-agu_lane THREADS=4``. Synthesis ran at ``THREADS=2``, and its
stamp holds no thread count, so the placement took that netlist.

Cause
-----

On every routed lane the worst setup path ran from ``rsp_slot[0]`` into the
staging buffer's data flops (-36.1 ps on ``lane_route_b``, -65.7 ps on
``lane_route_c``, -101.7 ps on the final database of ``lane_route_d``). Each
of the four entries loaded ``rsp_slot[0] ? rsp_high : rsp_low`` into its
memory-0 half and the opposite into its memory-1 half, so a port input with
a 500 ps budget selected the data of all 2,048 flops across the lane. From
``runs/lane_route_d.rst``::

   823.8 v input external delay
    28.5  856.9 v input581/Y (BUFx12_ASAP7_75t_SL)
   123.9  980.8 v place7740/Y (BUFx12f_ASAP7_75t_SL)
    35.5 1051.6 v wire13684/Y (BUFx16f_ASAP7_75t_R)
   164.9 1216.5 v u_staging/_18290_/Y (AND2x4_ASAP7_75t_SL)
   -101.7 slack (VIOLATED)

The flops' outputs had about 450 ps of slack, and each entry already keeps
its slot in ``buffer_slot``, so the swap can move behind the flops.

Change
------

* The entry flops (``g_buffer[e].low``, ``g_buffer[e].high``) take
  ``rsp_data`` as it arrives. Only ``buffer_slot`` and ``return_slot`` still
  see ``rsp_slot``.
* Each memory's write data is swapped after the entry select, with the
  stored slot bit of the entry that it writes (``write_swap0``,
  ``write_swap1``).
* The bypass register holds its line in order. The line stage's half
  selects (``low_source``, ``high_source``) apply the swap only to a line
  read from the memories (``read_swap = head_slot[0] & ~hit``), so the
  bypass costs no data gates.

Outside a valid line, ``line_data`` can now differ from the old RTL, because
the bypass register keeps an older line. The rotator's first stage loads
only on ``line_valid``, so every lane output is unchanged in every cycle.
The macros still keep half p of slot s in memory p ^ s[0].

We first swapped each entry's output with a 2:1 mux (``82c7be5``). That
passed the lane's bench, coverage and mutants and the top's bench, but gave
52,628 cells after synthesis (6,573.9 um2), because the old input mux had
been shared by the four entries. A one-hot
AND-OR for the write data gave 52,125 cells. The form above gave 49,041, and
it was kept.

Results
-------

The old figures are those of ``lane_route_c``. Its synthesized cell area
and SLVT share come from the RTL of ``9c29c72``, synthesized again with the
same script. Placement figures are at SS with ideal clocks in the layout
mode, and the ``func`` mode gives the same worst path.

=================================== ================= ==================
figure                              ``lane_route_c``  this run
=================================== ================= ==================
cells after synthesis               47,723            49,041
cell area after synthesis           6,193.4 um2       6,426.0 um2
SLVT after synthesis                34.2%             32.4%
cells placed                        49,900            50,941
cell area placed                                      7,180.9 um2
utilization placed                  47.49%            48.99%
setup WNS at placement              0.0 ps            +5.1 ps
hold WNS at FF, ideal clocks        -8.9 ps           -9.2 ps
worst ``rsp_slot`` path, placed     not recorded      +229.8 ps
worst ``rsp_slot`` path, routed     -65.7 ps          not run
=================================== ================= ==================

At placement the worst path is ``u_req/req_data[165]`` to ``req_data[165]``
(+5.1 ps), and ``rsp_slot`` is not among the 20 worst endpoints of
``3_place.rpt``. The return and the new read-side paths at placement
(``report_checks`` on ``3_place.odb``):

=========================================== ========== =====================================
path                                        slack      endpoint
=========================================== ========== =====================================
from ``rsp_slot``                           +229.8 ps  ``u_staging/buffer_slot[1][2]``
from ``rsp_valid``                          +97.6 ps   ``u_staging/buffer_slot[1][2]``
from ``rsp_data``                           +197.9 ps  ``u_staging/buffer_low[217]``
into the staging macros' write data         +123.5 ps  ``u_stage_mem1.u_mem/wd_in[172]``
into the bypass register                    +147.2 ps  ``u_staging/bypass_low[233]``
into the line stage's half selects          +352.6 ps  ``u_staging/high_source``
=========================================== ========== =====================================

The write data path starts at ``tail`` and passes the write-entry select,
fanned out to 50 loads a buffer. Its slack rests on the macro's typical-only
model, so it is an estimate::

     8   96.2   96.2 ^ u_staging/tail[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    50  112.6  501.7 v u_staging/place7942/Y (BUFx5_ASAP7_75t_L)
     1   93.1  594.8 v u_staging/_17066_/Y (OA222x2_ASAP7_75t_R)
         11.4  741.5 ^ u_staging/u_stage_mem1.u_mem/wd_in[172] (fakeram7_64x256)
               123.5   slack (MET)

The floorplan check passes on the placed database::

   PASS utilization 49.0% of the core less macros, target 48 +/- 3
   check_floorplan: build/agu_lane/3_place.odb meets the floorplan and scan targets

Checks
------

==================================================================== ========================================================
run                                                                  result
==================================================================== ========================================================
``signoff run signoff/agu_lane.toml --only lock,design,bench,``      pass, lines 383 of 383, branches 244 of 244, mutants
``coverage,mutants``                                                 27 of 30 and 17 of 20 caught
``signoff run signoff/agu_top.toml --only lock,design,bench``        pass, 271.47 GB/s, return to load 6 cycles
``make reset-xcheck``                                                pass, no unknown output, none of 513 clock gates closed
                                                                     in reset
``make read-latency``                                                pass, 6 and 6 cycles against 7
``make clock-gate-assert``                                           pass
==================================================================== ========================================================

The six survivors lie outside the changed lines: three in ``lane_staging``
(``alloc_q``, ``first_read`` and ``debt``), two in ``lane_coalesce`` and one
in a clock gate. The one mutant drawn in the
changed lines, a bit of ``hit_high`` stuck at 0, was caught. Three faults
were also put into the new code by hand, and the top's bench failed on
each: no swap in memory 1's write data (3 runs), the bypass read through
the memory swap (12 runs), and, in ``82c7be5``, the memory-0 half never
swapped (every run).

Clock tree and global route
---------------------------

The placed database was taken on with ``make route-global-agu_lane
THREADS=4`` at ``95053af`` (the flow of ``9c29c72``, before the merge
partition's changes to the clock stage). The setup misses are gone, but the
staging registers now take ``rsp_data`` without a mux in front, so their
port inputs need more hold delay, and the clock stage put in 1,486 more
hold buffers than on ``lane_route_c``:

============================== ================ ================
figure                         ``lane_route_c`` this RTL
============================== ================ ================
leaves split, delay buffers    5, 5             6, 5
hold buffers, clock stage      4,529            6,015
setup WNS, clock stage end     -30.4 ps         -11.9 ps
setup WNS, global route end    -3.5 ps          0.0 ps
hold WNS, global route end     0.0 ps           0.0 ps
overflow                       0                0
cells, global route end        56,568           58,458
utilization, global route end  52.19%           54.09%
clock stage runtime            302 s (6 thr.)   564 s (4 thr.)
global route runtime           765 s (6 thr.)   1,400 s (4 thr.)
============================== ================ ================

The utilization figures are the flow's own at the end of each stage. We
did not trace where the new hold buffers sit.

Not run
-------

* The detailed route, the routed repair and sign-off of the new RTL.
* Gate-level simulation, equivalence and the scan shift simulation of the
  new netlist were not run.
