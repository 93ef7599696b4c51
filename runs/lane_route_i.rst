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
