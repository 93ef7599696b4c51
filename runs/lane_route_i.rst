Lane: timing repair on the routed wires
=======================================

``lane_route_h`` left the lane at -26.7 ps of setup at SS, -23.4 ps of hold
at FF into the staging memory's data inputs, 23 to 35 pins over the slew
limit and three port registers over the 47.15 ps window. We read its final
database with extraction and found one cause behind most of it. The routed
repair (``route_eco.tcl``) had balanced the ungated registers' subtree
against the gated clusters on estimated wires (296.0 ps against 314.3 ps,
so it added the delay buffer ``clk_regs_delay_eco_0``). On the routed wires
the same subtree arrives at 338.1 ps against 300.1 ps for the gated mean
(SS, with the flow's derates). The staging memories hang on that subtree,
so their clock arrived 84 ps after the launching staging registers, and
``u_load_rotate/first_valid`` sat 51.3 ps after the mean in sign-off.

Fix
---

A new stage, ``5_5_timing_eco`` (``flow/lib/timing_eco.tcl``, ``make
timing-eco-<level>``), runs after the supply marker repair on that
database's own extraction (``flow/lib/stage_extract.tcl``, in a session of
its own). It times every net on its routed wires at SS, TT and FF and then:

* takes delay buffers out of the ungated chain, the last first, while the
  ungated mean stays more than half a step (7.5 ps) after the gated one;
* moves a register more than 45 ps after the mean to an earlier leaf of its
  root within 40 um (it found none to move here);
* repairs slews with a 10% margin, resizes for setup, repairs hold at all
  three corners with the 10 ps margin, and resizes for setup again;
* legalizes only the new and resized cells and routes only their nets
  again.

The final stage now starts from this stage (``FINAL_SOURCE_<level>`` is
``5_5_timing_eco``).

Run
---

``make THREADS=4 ROUTE_THREADS=8 views-agu_lane`` at the committed RTL of
``lane_route_h`` (be54061 for the lane's sources), from its routed
databases. From ``build/agu_lane/timing_eco.log``::

  Register means at SS on the routed wires: ungated 338.1 ps, gated 300.1 ps.
  Delay buffer clk_regs_delay_eco_0 taken out of the ungated chain.
  Register means at SS on the routed wires: ungated 319.4 ps, gated 300.1 ps.
  Delay buffer clk_regs_delay_4 taken out of the ungated chain.
  Register means at SS on the routed wires: ungated 302.0 ps, gated 300.1 ps.
  0 registers moved to an earlier leaf; mean register arrival 300.2 ps at SS.
  [INFO RSZ-0038] Inserted 23 buffers in 17 nets.
  [INFO RSZ-0051] Resized 5 instances: 3 up, 0 up match, 0 down, 2 VT
  [INFO RSZ-0032] Inserted 30 hold buffers.
  65 instances new, resized or moved.
  61 nets routed again.

The route of those nets ended with no marker after six passes (732, 74,
46, 12, 12, 0). The stage took 2,892 s and its extraction 69 s.

================================ ============== ==============
flow figure                      lane_route_h   lane_route_i
================================ ============== ==============
setup, final stage               -26.7 ps       +1.7 ps
setup TNS                        -0.737 ns      0
hold at FF, final stage          -23.4 ps       +3.7 ps
================================ ============== ==============

Sign-off, at SS unless named:

==================================== ============== ==============
figure                               lane_route_h   lane_route_i
==================================== ============== ==============
setup                                -26.7 ps       +1.7 ps
hold at FF                           -23.4 ps       +3.7 ps
hold at TT                           -3.3 ps        +14.8 ps
port skew                            51.3 ps        27.9 ps
pins over the slew limit, SS/TT/FF   23/27/35       0/0/0
static IR drop, VDD / VSS            passed         0.41% / 0.40%
utilization (make utilization)       not run        53.31%
==================================== ============== ==============

Sign-off
--------

``signoff run signoff/agu_lane.toml -j 4 --record`` on the final database
first failed only on the three pending rows of ``lane_route_h``
(``agu_lane:slack``, ``agu_lane:electrical`` and ``agu_lane:clocks``), under
which nothing failed any more. With the rows removed, the second run (about
63 minutes, beside the merge partition's detailed route) reads::

  SIGNOFF PASS agu_lane-base: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The worst setup path is ``u_addrgen/first`` into
``u_addrgen/partial[3][31]`` (+1.66 ps), the worst hold a scan hop in the
staging buffer at FF (+3.69 ps), the clock latency 277.2 ps and the worst
clock slew 58.4 ps at TT against 60 ps. DRC ran on 42 of the die's 208
windows, as the check draws them. ``make scan-shift LEVEL=agu_lane`` passes
on 8 chains of 8,874 flops, and ``make vt-share LEVEL=agu_lane`` reads
22.95% SLVT. ``make utilization LEVEL=agu_lane`` still fails at 53.31%
against 46 to 50%, the pending row ``lane_utilization``.

.. image:: lane_route_i.png

Open
----

* Utilization, 53.31% against 48% (``lane_utilization``).
* Two mutants survive, as before (``rtl/agu_clock_gate.v`` line 11 and
  ``rtl/lane_coalesce.v`` line 110); the check passes.
* The timing repair has run only on the lane. Its late-register step moved
  nothing here and has not yet been seen to act.

Rebuild
-------

The build folder was lost with its machine, and the lane was built again
from synthesis at f31fcd7 with ``make THREADS=4 ROUTE_THREADS=8
route-agu_lane``. Synthesis (48,628 cells), placement (48.34%), the tree
(-48.0 ps, TNS -0.937 ns) and the global route (0.0 ps, 57,503 cells,
53.18%) gave the figures of ``lane_route_h``. The detailed route ended
with no marker after 13 passes (29,442 markers after the first) in 3,489
s. Its routed repair was stopped once after extraction, to leave the
memory to the merge partition's detailed route, and ran after that route
had ended (``make THREADS=4 ROUTE_THREADS=8 views-agu_lane``): the routed
repair in 3,262 s with no marker left, the supply marker repair with no
marker, and the timing repair in 1,694 s. The timing repair took out the
same two delay buffers as in the signed-off run (ungated mean 334.9 to
299.1 ps against 297.8 ps gated) but changed 47 instances and routed 50
nets again, against 65 and 61, so the databases are no longer the same
after the detailed route. The rebuilt final stage reads -15.9 ps of setup
(TNS -0.016 ns) and 0.0 ps of hold, against +1.7 ps and +3.7 ps for the
signed-off database. The signed-off lane therefore does not rebuild
exactly from the present flow.

The rebuilt views were signed off as ``signoff run signoff/agu_lane.toml
-j 4 --out build/agu_lane_signoff_rebuild``, without ``--record``. Every
check that had ended 40 minutes in passed (lock, placement, size,
structure, grid, design, LVS, equivalence, macros, crossings, power,
routing, RTL, parasitics, electrical, corners, bench, coverage and IR
drop) but one::

  FAIL  slack        35 of 36 items passed, 2132 s
        fail output_setup/func/SS: -0.016371 ns (at least 0),
        u_load_rotate/first_data[353]$_DFF_P_/QN to scan_out[2]; 1 of 1137 endpoints miss

A scan output misses its functional-mode output budget by 16.4 ps at SS.
The run ended after 3,186 s with a second miss, in the clock slews::

  FAIL  clocks       8 of 10 items passed, 2993 s
        fail slew/func/TT: 62.03 ps (at most 60), u_coalesce/line_tag[1][0]$_DFFE_PP_/CLK; 3 of 8874 pins over
  SIGNOFF FAIL agu_lane-base (not signed off): 27 passed; failed: slack, clocks

The mutants, DRC, SDC, gate simulation and record checks passed. The
rebuild is therefore not signed off, and the signed-off figures above
remain those of the original databases.

Closure ECO
-----------

We traced both misses of the rebuilt lane to the timing repair on the routed
wires, which resizes only and judges clock slews only at SS.

* ``scan_out[2]`` is driven by the last register of its chain,
  ``u_load_rotate/first_data[353]``, which stands 120 um north of the pin.
  Between ``rebuffer9275`` (BUFx10, SLVT) and ``scan_out_buffer_2`` (BUFx12f,
  SLVT) the wire took 70.2 ps at SS and ended at 211 ps of slew. Both buffers
  were already the largest, scan flops are never resized, and the repair
  keeps every net, so it stopped at -13.6 ps with no margin. The flow
  constrains the port as sign-off does (10 fF, 715 ps), so the final stage's
  -15.9 ps and sign-off's -16.4 ps differ only by the route and extraction.
* ``clknet_leaf_21_clk_root_regs`` (BUFx12f at 98.7, 28.4 um) drove 20
  registers, four of them 13 to 31 um further north. The wire sets their
  slew, so it read 69.9 ps at SS, just under the routed repair's 70 ps split
  limit, and 62.0 ps at TT against sign-off's 60 ps. A trial with BUFx16f
  and BUFx24 in its place still read 59.0 to 60.0 ps. A copy of the driver
  would have joined the trunk net above, whose routed parasitics the
  repair then replaces by an estimate, and that estimate put about 300
  registers 50 ps early.

The timing repair (``flow/lib/timing_eco.tcl``) now takes two more steps:

* Every register over 54 ps at TT (sign-off's 60 ps less 10%) moves to the
  nearest leaf of the same root within 40 um whose registers stay under that
  limit and arrive within 30 ps of the mean at SS.
* Every output under 10 ps of slack at SS after the resizing gets a BUFx6f
  repeater halfway along the longest wire of its worst path, driving only
  that path's load, while that wire takes more than 15 ps.

``make THREADS=4 ROUTE_THREADS=8 timing-eco-agu_lane`` and then
``views-agu_lane`` ran both stages again from the supply marker repair. From
``build/agu_lane/timing_eco.log``::

  u_coalesce/line_tag\[1\]\[0\]$_DFFE_PP_: 61.9 ps at TT, moved from clknet_leaf_21_clk_root_regs to clknet_leaf_12_clk_root_regs (300.2 ps at SS, 5.8 um).
  6 registers moved for clock slew over 54.0 ps at TT.
  Worst register clock slew at TT: 51.6 ps.
  scan_out[2]: -13.6 ps at SS; repeater at (41.9, 66.2) ahead of scan_out_buffer_2/A, whose wire took 70.1 ps.
  47 instances new, resized or moved.
  57 nets routed again.

The four far registers of leaf 21 went to leaves 12, 20 and 22, and
``u_load_rotate/first_offset[2]`` and ``[3]`` (55.6 ps) back to
``clknet_leaf_7_clk_root_regs``. The route ended with no marker after six
passes (863, 55, 28, 6, 6, 0). The extraction took 48 s, the stage 1,465 s
and the final stage 200 s.

==================================== ================ ================
figure                               rebuild          closure ECO
==================================== ================ ================
setup, final stage                   -15.9 ps         +3.6 ps
setup TNS, final stage               -0.016 ns        0
hold at FF, final stage              +8.3 ps          +1.4 ps
sign-off output setup, scan_out[2]   -16.4 ps         +4.5 ps
sign-off setup at SS                 -16.4 ps         +3.6 ps
sign-off hold at FF                  +8.3 ps          +1.4 ps
sign-off hold at TT                  +18.6 ps         +16.4 ps
clock slew at TT, worst              62.0 ps          51.6 ps
clock pins over 60 ps at TT          3                0
==================================== ================ ================

``signoff run signoff/agu_lane.toml -j 2 --out build/agu_lane_signoff_fix``
(about 71 minutes, beside the merge partition's detailed route) reads::

  PASS  slack        36 of 36 items passed, 2484 s
  PASS  clocks       10 of 10 items passed, 3811 s
  SIGNOFF PASS agu_lane-base: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

The failed run is kept as ``build/agu_lane_signoff_rebuild``. The rebuilt
lane with this ECO is signed off. Neither run used ``--record``.

Still open:

* Hold at FF is +1.4 ps on the scan hop from ``u_addrgen/item_addr[17]``
  into ``u_req/req_data[284]``, under the flow's 10 ps margin for flat
  timing. Leaf 21 lost its far registers, and the repair timed its wire to
  that register on an estimate (10.8 ps at FF) where the route gave 0.7 ps.
* The repeater's wires came out 13.5 ps slower than their estimate
  (+18.6 ps at SS in a trial on the rebuilt database, +5.1 ps routed).
* Both steps have not yet run on the merge partition.
