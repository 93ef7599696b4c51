Four copies of the compare address
==================================

The same-line check now reads each lane address from four registered
copies in ``merge_in``, and each copy serves 16 of the 64 entries
(``869dab7``). The drain compare reads copy 1 and the write bypass compare
copy 2, so a copy bit drives 16 or 17 compares, where one register drove
all 64 and the lane's own address logic before. The lane address register
is marked keep as well, because synthesis otherwise folded each of its bits
into one of the copies, chosen bit by bit. The ports are unchanged cycle for
cycle.

The change was aimed at ``merge_route_e``, whose worst path ran from
``u_in/check_addr[99]`` through about 450 ps of fan-out and wire to the 64
tag compares. The copies halve the fan-out, but the path now loses that
time in the OR of the hits, and the global route reads 28 ps worse than
before.

Every figure below comes from ``make synth-agu_merge`` and
``make route-global-agu_merge THREADS=4`` in a build folder of our own.
The baseline is the build of ``5b7986e`` (``merge_route_d``).

Function
--------

* ``make merge-compare`` against ``3091ec4``: ``COMPARE PASS`` on seeds 1 to
  4, 1,000,000 cycles each. ``make merge-compare-bad`` fails at cycle
  33,852, as it must.
* The same comparison against ``5b7986e`` passes on the same four seeds.
  The bench's traffic counters read registers that exist only in
  ``3091ec4`` (``skip_valid_q``), so ``COMPARE_BASE`` cannot name a later
  commit. That run used a copy of the bench whose counters read the new
  side instead, which is not kept.
* ``signoff run signoff/agu_merge.toml --only lock,design,bench,mutants,coverage``
  passes: coverage 100% of lines and branches, mutants 28 of 30 and 18 of 20.
  ``--early`` on the synthesized netlist passes.
* ``make merge-lines``, ``merge-lines-bad``, ``reset-xcheck``,
  ``reset-xcheck-credit-bad``, ``bench-bypass-bad`` and ``read-latency``
  pass.

Synthesis
---------

Synthesis gives 55,499 cells and 12,674 flops (54,534 and 12,258 before).
``u_in`` holds 416 ``check_addr`` flops and 104 ``in_addr`` flops, where it
held 104 ``check_addr`` flops alone. Traced through the buffers that ABC
added, each bit of copies 0 and 3 reaches 16 cells and each bit of copies 1
and 2 reaches 17. Each ``in_addr`` bit reaches 6.

Layout
------

=================== ============= ============= ============= =============
stage               WNS ps        TNS ns        cells         utilization
=================== ============= ============= ============= =============
placement           -130.2 /      -10.626 /     64,404 /      29.78% /
                    -113.7        -5.677        65,516        30.26%
clock tree          -113.2 /      -10.951 /     78,363 /      34.17% /
                    -90.8         -6.350        79,887        34.69%
global route        -184.2 /      -20.138 /     81,859 /      35.13% /
                    -212.5        -18.151       82,006        35.40%
=================== ============= ============= ============= =============

Each cell gives the baseline first. Hold reads -5.0 ps placed, 0.0 after
the tree and 0.0 at global route (-6.9, 0.0 and -16.0 before), and the
global route's hold repair added 15 buffers against 1,274. The global
route ends without overflow, with 1,399,935 um of wire against 1,373,334 um,
and needed 10 extra rounds against 6.

Placed, the worst check path reads -90.0 ps (``u_in/check_addr[126]`` to
``u_check/slot_held[1]``) against -126.6 ps. After the tree no check path is
among the 20 worst endpoints, the last of which reads -77.2 ps, where it read
-109.0 ps before. The worst placed and clocked paths are now the drain
choice's ``level_pick_q`` in ``u_pending``.

At global route the repair reached -93.1 ps, and the last legalisation and
incremental route took it to -212.5 ps (-124.0 and -184.2 before). The
worst path runs from ``u_in/check_addr[121]`` into ``u_check/slot_held[1]``::

    409.4 ^ u_in/check_addr[121]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    685.0 ^ u_check/load_slew11390/Y (BUFx12f_ASAP7_75t_R)
    754.6 v u_check/_18432_/Y (XNOR2x2_ASAP7_75t_L)
   1009.5 v u_check/_25755_/Y (OR5x2_ASAP7_75t_SL)
   1148.6 v u_check/_25798_/Y (OR4x2_ASAP7_75t_SL)
   1225.9 v u_check/_25834_/Y (OA33x2_ASAP7_75t_SL)
   1382.8 v u_check/_25835_/Y (OR2x2_ASAP7_75t_SL)
   1449.9 v u_check/slot_held[1]$_SDFF_PN0_/D
                            -212.5   slack (VIOLATED)

============================================ ============ ============
share of the worst path at global route      before       after
============================================ ============ ============
clock to output                              77.2 ps      87.3 ps
address fan-out to the compare input         376.0 ps     188.4 ps
compare, hit OR and hold logic               558.9 ps     764.9 ps
launch clock later than capture              74.8 ps      76.2 ps
============================================ ============ ============

The copies did what they were meant to do, since the fan-out to the
compares fell by half. The compares of each copy now stand among its own
entries, though, so the hits of one lane are spread over the whole fence,
and the OR that joins them has the long wires instead. The OR5 and OA33 of
the path drive 23.1 and 27.7 fF at slews of 119.9 and 127.2 ps.

The same holds for ``in_valid``, which still gates all 64 compares of its
lane. The third worst endpoint runs from ``u_in/in_valid[2]`` into
``u_check/slot_held[5]`` at -199.3 ps.

What follows
------------

* The hit OR could be taken in four parts, one for each copy's 16 entries,
  each formed beside its entries, and ``in_valid`` applied after the OR and
  not in each compare. Both keep the behaviour and have not been tried.
* No detailed route, final stage or sign-off has run on this RTL, so no
  figure here rests on extracted parasitics.
