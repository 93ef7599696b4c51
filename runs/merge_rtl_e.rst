Newest-hit encode in four parts, and a repair after the last legalisation
=========================================================================

The newest-hit encode in ``merge_check`` is now split along the four
address copies, like the hit OR of ``merge_rtl_d``. Each part encodes the
newest hits of its own 16 entries into the low four index bits and a found
flag (``part_index`` and ``part_found``, marked keep), and the parts are
ORed after. That gives the same index as one 64-bit encode for any input,
so every output is unchanged cycle for cycle. The global-route stage also
repairs once more after its last legalisation on levels that set
``route_final_repair``, which only ``flow/agu_merge/clock.tcl`` does.

The changes were aimed at two things in ``merge_rtl_d``. After the tree,
the worst check path read -12.4 ps into ``slot_wait`` through the encode,
which still spanned the fence. At global route, ``merge_rtl_c`` had lost
119.4 ps after its last repair (-93.1 to -212.5 ps), because the incremental route after
``detailed_placement`` routes the moved and new cells' nets again and
nothing repaired after it.

Every figure below comes from ``make place-agu_merge``, ``cts-agu_merge``
and ``route-global-agu_merge`` at ``THREADS=4`` in a build folder of our own,
at ``307fdd2``.

Function
--------

* ``make merge-compare`` against ``3091ec4``: ``COMPARE PASS`` on seeds 1 to
  4, 1,000,000 cycles each. ``make merge-compare-bad`` fails at cycle
  33,852, as it must.
* ``signoff run signoff/agu_merge.toml``, with each ``--only`` run in its own
  folder: lock, design and bench pass (15 of 15 bench items), coverage
  reaches 100% of lines (303) and branches (103), and mutants catch 28 of
  30 and 18 of 20. The four survivors are in ``merge_pending``, which the
  change does not touch. ``--early`` on the synthesized netlist passes.
* ``signoff run signoff/agu_top.toml --only lock,design,bench,mutants,coverage``
  passes, with coverage at 99.69% of lines and 99.37% of branches and
  mutants 29 of 30 and 20 of 20.
* ``make reset-xcheck``, ``reset-xcheck-credit-bad``, ``clock-gate-assert``,
  ``read-latency``, ``bench-bypass-bad``, ``merge-lines`` and
  ``merge-lines-bad`` pass.
* ``make test`` ends with 20 passed, 0 failed.

No formal equivalence between the two revisions was run.

Synthesis
---------

Synthesis gives 54,334 cells and 12,674 flops (54,634 and 12,674 before).
The netlist keeps all 76 part nets, 19 for each lane.

Layout
------

=============================== ============= ============= ============= =============
stage                           WNS ps        TNS ns        cells         utilization
=============================== ============= ============= ============= =============
placement                       -85.0 /       -2.324 /      64,603 /      30.13% /
                                -34.3         -0.213        64,163        29.91%
clock tree                      -68.3 /       -3.523 /      78,297 /      34.53% /
                                -174.5        -1.405        77,217        34.15%
global route, first repair      -212.5 /      -18.151 /     82,006 /      35.40% /
and legalisation                -140.3        -3.005        80,102        34.98%
global route, saved             -140.3        -0.370        80,363        35.07%
=============================== ============= ============= ============= =============

Each cell gives ``merge_rtl_d`` first, and at global route ``merge_rtl_c``,
since the global route of ``merge_rtl_d`` was not recorded. Cell area is
9,942.9 um2 placed, 11,354.1 um2 after the tree and 11,660.2 um2 at global
route. Hold reads -7.0 ps placed, 0.0 after the tree, -5.8 ps before the
new repair and -0.5 ps saved, where the new hold repair had ended at
+10.0 ps before the second legalisation. The global route ends without overflow in 5
extra rounds (11 before), with 1,322,437 um of wire against 1,369,706 um,
and neither incremental route stopped on congestion.

Timed apart on the placed and clocked databases, the check paths read:

=============================================== ============ ============ ============ ============
worst path from ``u_in/check_addr``             placed       placed       clock tree   clock tree
                                                before       now          before       now
=============================================== ============ ============ ============ ============
into ``slot_held``                              38.3 ps      36.7 ps      5.1 ps       3.3 ps
into ``fresh_waiting``                          33.3 ps      11.8 ps      -2.9 ps      0.4 ps
into ``slot_wait`` (the newest-hit encode)      -8.0 ps      18.9 ps      -12.4 ps     18.6 ps
into ``apply_newest``                           4.8 ps       -1.3 ps      -0.4 ps      2.1 ps
from ``u_in/in_valid`` into ``u_check``         128.7 ps     82.3 ps      104.8 ps     88.4 ps
=============================================== ============ ============ ============ ============

The encode path gained 27 ps placed and 31 ps after the tree, and every
check path meets after the tree. In the saved global route the only check
path among the 20 worst endpoints is ``u_in/check_addr[9]`` into
``u_check/slot_held[1]`` at -0.1 ps.

Repair after the last legalisation
----------------------------------

The stage's first repair ran from -193.9 ps on 767 endpoints to -141.1 ps
on 65. After the hold repair (54 buffers) and the second setup repair, the
legalisation moved cells by 14,573.5 um in all and 9.0 um at most, and the
incremental route took TNS from -0.606 to -3.005 ns::

    0* | ... | -193.877 | -27630.8 | -29810.2 | 767 | u_pending/level_pick_q\[33\]$_SDFF_PN0_/D
 final | ... | -141.075 |   -549.7 |   -606.0 |  28 | scan_out[7]
 5_1_route_global_first: setup WNS -140.3 ps, TNS -3.005 ns, hold WNS -5.8 ps

At that point the worst register path ran from ``u_in/check_addr[218]``
into ``u_check/apply_newest[1]`` at -69.4 ps, and the flop's output drove
22.0 fF at a slew of 287.4 ps::

     2   22.0  287.4  168.8  612.0 ^ u_in/check_addr[218]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     4   16.0  178.0  100.6 1053.7 ^ u_check/_17714_/Y (AND5x1_ASAP7_75t_SL)
                            1335.5   data arrival time
                             -69.4   slack (VIOLATED)

The new repair estimates the parasitics from that route, repairs design,
setup without buffer removal and hold, and legalises and routes again. It
took 137 violating endpoints to 7 and TNS to -0.334 ns with 145 hold
buffers. The second legalisation moved cells by 3,142.5 um in all and 6.3
um at most, and cost only 36 ps of TNS::

    0* | ... | -140.292 | -2334.2 | -2913.6 | 137 | scan_out[7]
 final | ... | -140.292 |  -236.0 |  -334.4 |   7 | scan_out[7]
 5_1_route_global: setup WNS -140.3 ps, TNS -0.370 ns, hold WNS -0.5 ps

The worst register path of the saved database is
``u_pending/candidate_entry[5]`` into ``candidate_first_q`` at -23.2 ps.
The stage took 4,855 s. The lane and the top do not set the variable, so
their stages run the same commands as before. Neither was run again here.

The port register of lane 3
---------------------------

WNS after the tree and at global route is set by ``u_in/req_ready[3]``,
which drives ``lane3_req_ready`` and ends scan chain 7 (-140.3 ps into
``scan_out[7]`` and -133.0 ps into ``lane3_req_ready``). The register
stands at (470.8, 75.1) um, in lane 3's band at the north-east corner,
while its clock leaf ``clkbuf_leaf_30_clk_root_regs_split`` stands at
(315.4, 44.8) um and reaches it through the wire buffer ``wire12929``.
The same leaf clocks ``u_pending/u_data_high`` through ``wire12929_split``.
Its clock arrives at 540.5 ps against about 427 ps for the capture
reference, and no repair can move a clock::

    11   53.6   48.6   54.3  437.5 ^ clkbuf_leaf_30_clk_root_regs_split/Y (BUFx12f_ASAP7_75t_L)
     1   16.0   21.7   76.9  514.4 ^ wire12929/Y (BUFx12f_ASAP7_75t_SL)
                81.9   26.1  540.5 ^ u_in/req_ready[3]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                            -140.3   slack (VIOLATED)

This is a fault of the tree's clustering of the ungated registers, and not
of the check. It was not changed here. The same register was 101.5 ps off
the mean arrival in ``merge_route_e``.

What was not run
----------------

* The detailed route, the routed repair, the final stage and sign-off,
  since the detailed route needs more memory than the machine had free, so
  no figure here rests on extracted parasitics.
* The lane and the top through global route with the changed
  ``flow/lib/global_route.tcl``.
* A formal equivalence check between the two revisions.
