Lane layout ECO on the signed-off final database
================================================

The lane's layout ECO ran on the base revision's final database of
``lane_route_i`` (its closure ECO, signed off with SIGNOFF PASS), copied to
``build/agu_lane/6_final.odb``, as ``make THREADS=4 eco-views-agu_lane``.
The ECO revision's configuration then ran as ``signoff run
signoff/agu_lane_eco.toml -j 2 --out build/agu_lane_eco_signoff``, and the
scan shift as ``make scan-shift LEVEL=agu_lane
DB=build/eco/agu_lane/6_final.odb SCAN_DIR=build/eco/scan``. Every job ran
alone among our own, beside the merge partition's layout.

Line 3 not found
----------------

The first start stopped before any edit::

   Line 2: match on u_coalesce/_1025_ from u_coalesce/_1519_, inverted, 81 leaves.
   [ERROR FLW-0614] No net of the coalescer matches line 3.

The base's routed repairs had put ``wire15457`` (BUFx2) on the output of
``u_coalesce/line_tag[3][25]``. It stands at the lane's top level, outside
``u_coalesce``, so the search for ``match[3]`` stopped there and saw only 25
of the line's 26 tag bits. The search now follows buffers and inverters
outside the coalescer too. With that, every line is found on the same
compare as in the early runs, with one leaf less, since the buffer is no
longer counted as one::

   Line 3: match on u_coalesce/_1022_ from u_coalesce/_1516_, inverted, 80 leaves.

Layout ECO
----------

The stage removed 224,896 fillers, and the final stage placed 224,358 again.
From ``build/eco/agu_lane/eco_layout.log``::

   5 new flops from u_coalesce/line_idle\[0\]\[0\]$_SDFF_PP1_: clock leaf clknet_leaf_14_clk_root_regs, 1.9 um from u_coalesce/upper_line\[25\]$_DFF_P_.
   ECO of agu_lane: 90 cells added, 0 moved, 0 resized, 0 removed, 90 against the limit of 300.
   116 nets routed again.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The 20 flops went to leaves 14 to 17, five to a leaf, and all entered chain 6
(1,129 flops, the others 1,109 or 1,110). The repair of the new nets added no
buffer. The setup repair met one endpoint of the base on the global route's
estimate (``busy``, -2.1 ps) and left it, because it may only buffer new
nets. The detailed route ended with no marker after its seventh pass (406,
103, 106, 14, 1, 1 and 0 markers).

================================ ============== ==============
figure                           base           ECO
================================ ============== ==============
cells added / moved                             90 / 0
setup WNS, global route estimate -9.1 ps        -2.1 ps
setup TNS, global route estimate -0.027 ns      -0.002 ns
hold WNS, global route estimate  -60.8 ps       -35.2 ps
setup WNS, final stage           +3.6 ps        +3.5 ps
setup TNS, final stage           0              0
hold WNS at FF, final stage      +1.4 ps        +0.8 ps
worst setup / hold through new                  +253.9 / +21.7 ps
cells (estimate)
routing markers                  0              0
scan chains, flops               8, 8,874       8, 8,894
================================ ============== ==============

The estimates are the ECO session's own before and after its edits. The
final stage's worst paths are those of the base, ``u_addrgen/first`` into
``u_addrgen/partial[3][31]`` for setup and the scan hop from
``u_addrgen/item_addr[17]`` into ``u_req/req_data[284]`` for hold, which lost
0.6 ps in the new extraction.

Run times and memory
--------------------

================================ ============ ==============================
job                              wall time    memory peak
================================ ============ ==============================
layout ECO stage                 2,032 s      20.7 GB (detailed route 25 min)
fill, extraction, GDS and views  418 s        3.2 GB
sign-off, ``-j 2``               4,765 s      9.0 GB in one tool, 15.1 GB in all
scan shift                       97 s         0.9 GB
================================ ============ ==============================

The stage's detailed route needs about 20 GB at four threads on the final
database, against 33 GB for the merge partition's first pass. During the
sign-off the machine's available memory fell to 0.2 GB once, with the merge
partition's detailed route beside it, and no job was killed.

Sign-off
--------

The run ended with one failed check, ``record``, in its last second::

   PASS  frozen       6 of 6 items passed, 177 s
   PASS  slack        36 of 36 items passed, 2548 s
   PASS  clocks       10 of 10 items passed, 4088 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for agu_lane_eco: run once with --record, and commit it
   SIGNOFF FAIL agu_lane_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, and none of them needs the record.
``runs/signoff.csv`` had rows only for the base configurations, and a row is
written only by a run with ``--record``. ``signoff run
signoff/agu_lane_eco.toml -j 2 --record --out
build/agu_lane_eco_signoff_record`` on the same databases at 8f3f6e8 (about
90 minutes, beside the merge partition's detailed route) wrote its 18
figures and reads::

  SIGNOFF PASS agu_lane_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

The lane of the ECO revision is signed off.

=================================== =================== ===================
sign-off figure                     base (lane_route_i) ECO
=================================== =================== ===================
cells added / moved (frozen check)                      90 / 0
``eco_cells_added_or_moved``                            90 (at most 300)
setup at SS                         +3.6 ps             +3.5 ps
hold at FF                          +1.4 ps             +0.8 ps
hold at TT                          +16.4 ps            +16.4 ps
clock slew at TT, worst             51.6 ps             51.6 ps
port skew at SS                     32.4 ps             32.6 ps
static IR drop, VDD / VSS           0.40% / 0.40%       0.40% / 0.40%
=================================== =================== ===================

The frozen check found no change of ports, pins, pin order, outline or clock
tree beyond the 20 sinks that ``*line_idle*`` excepts, and counts 166 nets
routed again against the stage's 116. Equivalence with the ECO netlist and
with the patched RTL passed with ``scan_en = 0``, as before. DRC ran on 42 of
the die's 208 windows, as the check draws them.

Scan shift passed on 8 chains of 8,894 flops in 96 s.

Not run
-------

* ``make utilization`` and ``make vt-share`` on the ECO database. The
  base reads 53.31% (pending as ``lane_utilization``) and 22.95% SLVT, and
  the ECO adds 90 cells.
* The merge partition's layout ECO, whose base final database does not
  exist yet, and the top's, for which there is no script.
