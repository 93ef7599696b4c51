# Bawku-AGU

Bawku-AGU is the strided tensor-access aggregator of one compute cluster. Four
lanes turn descriptors into element streams for the tensor engines on the north
edge, and a merge partition turns the lanes' line requests into traffic on four
scratchpad bank-group ports on the south edge. Descriptors arrive over an
AHB-Lite slave on the west edge. The block is built in ASAP7 with a 943 ps core
clock and is hardened as a lane partition placed four times (`agu_lane`), a
merge partition (`agu_merge`) and a top (`agu_top`), with 12 SRAM macros.

![Top placement with the partition abstracts](runs/top_place_c.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`, `ordering.rst`,
`timing.rst`, `integration.rst`, `design_review.rst`), the RTL in `rtl/`, the
testbench and reference model in `tb/` and `model/`, the constraints in
`constraints/`, the flow in `flow/` and the run records in `runs/`.

## Status

The figures below were brought together at the commit that last changed this
file; each comes from the run record named in the table (`runs/`), which gives
its own commit, or from the command named there. The block is **not signed
off**, and the RTL is not frozen. The lane is placed, has its clock tree and
is routed globally; the merge partition has its clock tree but does not
route; the top is placed with the partitions' placed abstracts. No level has
a GDS yet, and no whole `signoff run` has been made. Figures that rest on the
typical-only SRAM views or on the partitions' abstracts are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| unit-stride throughput | at least 271 GB/s | 271.47 GB/s | bench `+test=workload` |
| strided loads | 1.0 element a lane-cycle | 1.0000 | bench `+test=strided` |
| read latency, address generation to scratchpad port | at most 7 cycles | 6 cycles | `make read-latency` |
| read latency, return to `te_ld_valid` | at most 7 cycles | 6 cycles | `make read-latency`, bench `+test=latency` |
| setup at SS, lane | 943 ps met | 0.0 ps placed, -22.7 ps after the clock tree, -72.0 ps after the global route (no overflow) | `runs/lane_clock_b.rst` |
| setup at SS, merge | 943 ps met | -439.2 ps placed, -707.1 ps after the clock tree | `runs/merge_place_c.rst`, `runs/merge_clock_a.rst` |
| setup at SS, top (estimate) | 943 ps met | -12.0 ps placed | `runs/top_place_c.rst` |
| hold at FF | 0 or better | lane 0.0 ps and merge 0.0 ps after the tree, top +10.4 ps placed | same runs |
| cells after synthesis, lane / merge / top's own | 23,000 / 18,000 / 12,000 (estimates) | 47,723 / 53,596 / 17,852 | `runs/sizing.rst`, `runs/merge_place_c.rst`, `runs/top_floorplan.rst` |
| utilization, partitions | 48% | lane 47.49% placed, 50.91% after the global route; merge 53.97% placed, 60.97% after the tree | `make utilization`, same runs |
| SLVT share | at most 35% | lane 28.17%, merge 18.24%, top 17.22% (placed) | `make vt-share` |
| outline | about 2:1 | 514.08 x 255.42 um (2.013) | `make outline`, `runs/top_floorplan_b.rst` |
| top channels | at most 10 um | widest 6.912 um | `make channels` |
| crossbar band (DR2) | no overflow | band routes at 49.14 um; overflow over the merge strip and the band's west end | `runs/dr2_band.rst` |
| merge route (DR8) | no overflow | 125% of the routing capacity after the clock tree (M2 222%) | `runs/merge_clock_a.rst` |
| static IR drop | 3% a rail | not run (needs routing) | |
| coverage | 90% of lines and branches | passes at every level | `signoff run --only coverage` in CI |
| mutants | 85% of 30 and 70% of 20 | every level passes; merge 27 of 30 and 14 of 20, at the bar | CI |
| scan chains | 8 a partition, 9 at the top | all shift through, on the placed databases | `make scan-shift` |

What is closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes.
* The two Murphi models of the merge protocol pass (`make model`), and each
  ordering rule removed from a copy of a model gives a counterexample that the
  bench repeats as a directed case (`doc/ordering.rst`).
* The whole RTL, with the reference model and a self-checking testbench that
  passes at every level, with coverage above 90% of lines and branches.
* `make test` runs the landing checks in CI, coverage included.
* The back-end stages after placement (`flow/lib/clock_tree.tcl`,
  `global_route.tcl`, `detail_route.tcl`, `final.tcl`, `gds.sh`), the
  hand-off views by make (`make views-<level>`), flat timing
  (`scripts/flat_timing.tcl`) and `make signoff` are written. The clock tree
  clones clock gates to local copies, keeps the clock port buffers at their
  pins, and orders the scan chains by clock leaf (`runs/lane_clock_a.rst`).
* The project's own checks report their figures and each fails on its bad
  input: scan shift, utilization, channels, outline, SLVT share, read
  latencies, the four-state reset check with the clock-gate assertion (DR7).

What is open:

* The lane's detailed route: the first floorplan needed 40 minutes for the
  router's first pass with 39,494 violations (`runs/lane_route_a.rst`). The
  memories are now stacked against the west edge, which routes globally with
  more margin (`runs/lane_clock_b.rst`), and its detailed route has not run.
* The merge partition: setup (-707.1 ps after the tree) and routing (125% of
  capacity) both need a taller strip with the read check kept on one side of
  the data memories (`runs/merge_clock_a.rst`); its control mutants, caught at exactly the bar (14 of 20).
* The top's clock tree and routing, with the partitions' routed views.
* Every GDS, the hand-off views, whole sign-off runs in both modes, flat
  timing and `make signoff`, which are written but have not run to the end.
* Every level is far above its cell estimate (`doc/plan.rst`).
* The RTL freeze, and the ECO revisions.

## Tools

The project needs these tools on the machine: `signoff` (the project's
sign-off command, configured in `signoff/`), OpenROAD with OpenSTA, Yosys with
its built-in `read_slang`, Verilator 5, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.
`make model` also needs Debian's `rumur`, which it installs when missing.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the landing checks that CI runs (`.ci/run`): signoff's lock, design, bench, mutants and coverage checks of every level, the four-state reset check and the project's RTL checks with their bad cases, the lane through global placement with its floorplan check, and early sign-off of every level; ends with `N passed, N failed` |
| `make model` | the two Murphi models of the merge protocol (about five minutes, outside CI) |
| `make place-<level>`, `cts-<level>`, `route-global-<level>`, `route-<level>`, `final-<level>` | a partition through placement, clock tree, global and detailed route, and fill, extraction and GDS, into `build/<level>/`; use one `THREADS` for a level's stages (6 for the lane, 4 for the merge partition) |
| `make views-<level>` | the hand-off views of a level in `build/views/<level>/`: GDS, LEF abstract, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and SDC |
| `make top-place` | the top with the partitions' abstracts, into `build/agu_top/` |
| `make signoff` | every level rebuilt to its views, `signoff run` on each, and the project's own checks (hours, outside CI) |
| `make flat-timing` | every level's final netlist and parasitics in one sta session a mode and corner |
| `make scan-shift LEVEL=`, `utilization`, `channels`, `outline`, `vt-share`, `read-latency`, `reset-xcheck`, `clock-gate-assert` | the project's own checks; each has a `-bad` target that must fail |
| `make review` | the floorplan runs of the design review (DR2, DR8, DR9, DR10) |

`build/` holds every generated file and is never committed.
