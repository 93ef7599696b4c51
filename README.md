# Bawku-AGU

Bawku-AGU is the strided tensor-access aggregator of one compute cluster. Four
lanes turn descriptors into element streams for the tensor engines on the north
edge, and a merge partition turns the lanes' line requests into traffic on four
scratchpad bank-group ports on the south edge. Descriptors arrive over an
AHB-Lite slave on the west edge. The block is built in ASAP7 with a 943 ps core
clock and is hardened as a lane partition placed four times (`agu_lane`), a
merge partition (`agu_merge`) and a top (`agu_top`), with 12 SRAM macros.

![The routed lane partition](runs/lane_route_b.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`, `ordering.rst`,
`timing.rst`, `integration.rst`, `design_review.rst`), the RTL in `rtl/`, the
testbench and reference model in `tb/` and `model/`, the constraints in
`constraints/`, the flow in `flow/` and the run records in `runs/`.

## Status

The figures below were brought together at the commit that last changed this
file; each comes from the run record named in the table (`runs/`), which gives
its own commit, or from the command named there. The block is **not signed
off**, and the RTL is not frozen. The lane is routed to GDS, has its hand-off
views and a whole `signoff run` (`SIGNOFF FAIL`, every miss listed in
`signoff/pending`), on the RTL before the staging change that followed it.
The merge partition's strip is 479.358 x 78.84 um for its east-west
wiring, with 16 rows kept for the link buffers under the lane bands and its
scratchpad data pins spread over 120 um a byte half. Its global route now
leaves no overflow (`runs/merge_route_d.rst`), and its detailed route is
running. The top is placed on the taller strip (`runs/top_place_f.rst`),
but its timing is far from met and it has no detailed route. Figures that rest on the typical-only SRAM views or
on the partitions' abstracts are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| unit-stride throughput | at least 271 GB/s | 271.47 GB/s | bench `+test=workload` |
| strided loads | 1.0 element a lane-cycle | 1.0000 | bench `+test=strided` |
| read latency, address generation to scratchpad port | at most 7 cycles | 6 cycles | `make read-latency` |
| read latency, return to `te_ld_valid` | at most 7 cycles | 6 cycles | `make read-latency`, bench `+test=latency` |
| setup at SS, lane | 943 ps met | -3.5 ps after the global route; -101.9 ps signed off on the final lane (557 endpoints, worst from `rsp_slot[0]`) | `runs/lane_route_c.rst`, `runs/lane_route_d.rst` |
| setup at SS, merge | 943 ps met | -113.2 ps after its clock tree and -184.2 ps on global-route parasitics after repair, worst `u_in/check_addr` into the check fence (`merge_route_d`); not routed in detail | `runs/merge_route_d.rst` |
| setup at SS, top (estimate) | 943 ps met | on the 78.84 um strip, -82.7 ps placed (`top_place_f`) and -77.0 ps after the clock tree (`top_route_f`); on the lane's final views and the 58.32 um merge strip with a stand-in tree, -28.4 ps after the clock tree (TNS -0.176 ns); -425.1 ps on global-route parasitics after setup repair (worst `u_lane3/err_clear`, from the west end); hold -47.3 ps there before hold repair | `runs/top_route_e.rst` |
| hold at FF | 0 or better | lane -17.8 ps signed off (a scan path); top -19.9 ps after the tree (estimate) | same runs |
| port registers within 5% of the period of the mean clock arrival | 47.15 ps | lane 56.9 ps (69 staging registers behind delayed clock gates) | `runs/lane_route_d.rst` |
| cells after synthesis, lane / merge / top's own | 23,000 / 18,000 / 12,000 (estimates) | 47,723 / 54,534 / 17,852 | `runs/sizing.rst`, `runs/merge_rtl_b.rst`, `runs/top_floorplan.rst` |
| utilization, partitions | 48% | lane 52.27% on its final database (`runs/lane_route_d.rst`); merge 35.13% after its global route on the 78.84 um strip (`runs/merge_route_d.rst`) | `make utilization`, same runs |
| SLVT share | at most 35% | lane 25.19% on its final database, merge 16.77% and top 17.81% placed | `make vt-share` |
| outline | about 2:1 | 514.08 x 284.58 um (1.806), placed on the 78.84 um strip | `make outline`, `runs/top_place_f.rst` |
| top channels | at most 10 um | widest 6.912 um | `make channels` |
| crossbar band (DR2) | no overflow | no overflow after 13 rounds on `top_route_c`'s placement; no overflow after 17 rounds on `top_route_e`'s placement with the return fences; the detailed route was not run | `runs/top_route_c.rst`, `runs/top_route_e.rst`, `runs/dr2_band.rst` |
| merge route (DR8) | no overflow | no overflow in the flow's global route after the tree with the data pins spread (`merge_route_d`, `runs/merge_route_d.rst`); with 16 link rows under the lane bands the flow's global route ends after 76 rounds with 1,689 overflow (`merge_route_c`); before them, on the 78.84 um strip the flow's global route after the clock tree had not converged after 32 rounds when stopped, and one round leaves 19,321 overflow (71,671 at 58.32 um); busiest line 2,777 nets against 4,319 tracks after the tree (2,806 against 3,164 at 58.32 um, where 20 rounds did not converge) | `runs/merge_route_b.rst`, `runs/merge_route_a.rst` |
| static IR drop | 3% a rail | lane passes | `runs/lane_route_d.rst` |
| DRC and LVS | no class of error beyond a stock block's | lane: DRC passes, LVS fails on 3 shorts of VDD on M3 (6 routing markers) | `runs/lane_route_d.rst` |
| coverage | 90% of lines and branches | passes at every level | `signoff run --only coverage` in CI |
| mutants | 85% of 30 and 70% of 20 | every level passes; merge 28 of 30 and 17 of 20 | `runs/merge_mutants.rst`, CI |
| scan chains | 8 a partition, 9 at the top | all shift through; the lane's on its final database | `make scan-shift` |

What is closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes.
* The two Murphi models of the merge protocol pass (`make model`), and each
  ordering rule removed from a copy of a model gives a counterexample that the
  bench repeats as a directed case (`doc/ordering.rst`). The merge write
  bypass has its directed case, and `make bench-bypass-bad` shows the case
  failing on a merge check without the bypass.
* The whole RTL, with the reference model and a self-checking testbench that
  passes at every level, with coverage above 90% of lines and branches.
* `make test` runs the landing checks in CI, coverage included.
* The back-end stages of the partitions, from placement to GDS and views,
  have run to the end on the lane: clock tree, global route with hold repair
  that keeps setup, detailed route, routed repair, fill, extraction, GDS,
  LEF and Liberty at SS, TT and FF each in a session of its own, and a whole
  sign-off run with its record in `runs/signoff.csv`
  (`runs/lane_route_d.rst`). The top has its own clock, route and final
  stages (`make top-cts`, `top-route-global`, `top-route`, `top-final`).
* The project's own checks report their figures and each fails on its bad
  input: scan shift, utilization, channels, outline, SLVT share, read
  latencies, the four-state reset check with the clock-gate assertion (DR7).

What is open:

* The lane's sign-off misses (`runs/lane_route_d.rst`, on the RTL of
  `9c29c72`): setup -101.9 ps at SS (557 endpoints, worst from
  `rsp_slot[0]` into the staging buffer), hold -17.8 ps at FF on a scan
  path, port registers 56.9 ps from the mean clock arrival (69 staging
  registers behind clock gates that the routed repair delayed), 26 slew
  misses, 6 routing markers on M3 beside the supply via stacks near the
  south edge with 3 LVS shorts, and 52.27% utilization. The routed repair
  read +0.05 ps before its route because it timed the nets it changed
  without parasitics.
* The staging buffer now stores the returned halves unswapped and swaps
  them behind its registers (`runs/lane_rtl_swap.rst`), which takes
  `rsp_slot[0]` off the worst paths (+229.8 ps at placement) for 1,318 more
  cells. Through the global route it meets setup and hold with no overflow,
  but its port registers took 6,015 hold buffers in the clock stage and the
  lane stands at 54.09%. With the 512 `rsp_data` pins spread over 60 um on
  M3 and M5 (they stood in 25 um, where `lane_route_e` left 676 markers),
  its detailed route converges: it ends after pass 20 with 10 markers near
  the north edge and no antenna violation (`lane_route_f`,
  `runs/lane_route_f.rst`). Rebuilt on another machine it repeats every
  figure up to the global route, and its detailed route ends with 3
  markers. The routed ECO stopped there with DRT-1231 on a pin whose net it
  had not touched. A second route in the same session, after taking that
  net up, ended with 2,319 markers, so the lane now names the net for the
  repair to take up before its one route. With that, the routed ECO ends
  with the route's 3 markers (`runs/lane_route_f.rst`); its final stage,
  views and sign-off had not run at the commit of these figures.
  It has not been signed off, so the lane's signed-off figures above are
  those of the RTL before it.
* The merge partition is not yet routed in detail. At 58.32 um its global
  route did not converge (`runs/merge_route_a.rst`), so the strip is now
  78.84 um tall, which the top's outline still allows (1.806 to 1). With 16
  free rows between the lane bands and the check fence for the link
  buffers, its route still ended with 1,689 overflow, all of it where the
  pin placer had packed 878 scratchpad data pins into 20 um. With each byte
  half's data bus spread over 120 um, the flow's global route leaves no
  overflow (`runs/merge_route_d.rst`). On its parasitics the merge reads
  -184.2 ps after repair, worst in the check fence's compare and the pick
  logic, and 35.13%, a listed miss against 48%. Its detailed route had not
  finished at the commit of these figures. R3-2 is met by a checker bound
  into the bench (`make merge-lines`, `doc/design_review.rst`).
* The top is placed on the 78.84 um strip by density alone, since the
  routability-driven placement diverged there (`runs/top_place_f.rst`).
  After its clock tree it reads -77.0 ps and -12.3 ps hold, an estimate on
  a lane timing model and the merge stand-in, worst the descriptor links
  from the west-end queue to lanes 2 and 3 (`runs/top_route_f.rst`).
* The top's return registers are fenced under their lanes, its return
  ports' buffers stand above their pins, its clock routes on M4 to M7 and
  its hold repair keeps setup, which brought it to -28.4 ps after the tree
  (from -172.3 ps) on a stand-in tree for the merge partition
  (`runs/top_route_d.rst`, `runs/top_route_e.rst`). Its global route leaves
  no overflow, but reads -425.1 ps after setup repair on long links from the
  west end to lane 3, and the stage was stopped in its hold repair. There is
  no routed top yet.
* GDS, views and sign-off of the merge partition and the top, flat timing
  and a whole `make signoff`.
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
| `make place-<level>`, `cts-<level>`, `route-global-<level>`, `route-<level>`, `route-eco-<level>`, `final-<level>` | a partition through placement, clock tree, global and detailed route, repair on the routed database, and fill, extraction and GDS, into `build/<level>/`; use one `THREADS` for a level's stages (6 for the lane, 4 for the merge partition) and one `ROUTE_THREADS` for its detailed routes (10 for the lane) |
| `make views-<level>` | the hand-off views of a level in `build/views/<level>/`: GDS, LEF abstract, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and SDC |
| `make top-place`, `top-cts`, `top-route-global`, `top-route`, `top-final` | the top with the partitions' abstracts placed, then with their final views (`PARTITION_VIEWS`, default `build/views`) through clock tree, routing, fill and GDS, into `build/agu_top/` (`TOP_THREADS=4`) |
| `make signoff` | every level rebuilt to its views, `signoff run` on each, and the project's own checks (hours, outside CI) |
| `make flat-timing` | every level's final netlist and parasitics in one sta session a mode and corner |
| `make scan-shift LEVEL=`, `utilization`, `channels`, `outline`, `vt-share`, `read-latency`, `reset-xcheck`, `clock-gate-assert` | the project's own checks; each has a `-bad` target that must fail |
| `make merge-compare`, `merge-compare-bad` | the merge RTL against that of `COMPARE_BASE` (default `3091ec4`, read from git) under one random traffic, every output compared in every cycle (outside CI, since it needs the history) |
| `make merge-lines`, `merge-lines-bad` | the top bench's runs that drain pending entries, with a checker bound into `merge_pending` that holds the drain's copy of each line to its tag (outside CI, since each build takes over two minutes) |
| `make crossings LEVEL= DB=` | nets across each vertical line of a placed level, traced to their source, against the horizontal tracks |
| `make review` | the floorplan runs of the design review (DR2, DR8, DR9, DR10) |

`build/` holds every generated file and is never committed.
