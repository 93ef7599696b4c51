# Bawku-AGU

Bawku-AGU is the strided tensor-access aggregator of one compute cluster. Four
lanes turn descriptors into element streams for the tensor engines on the north
edge, and a merge partition turns the lanes' line requests into traffic on four
scratchpad bank-group ports on the south edge. Descriptors arrive over an
AHB-Lite slave on the west edge. The block is built in ASAP7 with a 943 ps core
clock and is hardened as a lane partition placed four times (`agu_lane`), a
merge partition (`agu_merge`) and a top (`agu_top`), with 12 SRAM macros.

![The routed lane partition, signed off at the repaired RTL](runs/lane_route_i.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`, `ordering.rst`,
`timing.rst`, `integration.rst`, `design_review.rst`), the RTL in `rtl/`, the
testbench and reference model in `tb/` and `model/`, the constraints in
`constraints/`, the flow in `flow/` and the run records in `runs/`.

## Status

The figures below were brought together at the commit that last changed this
file; each comes from the run record named in the table (`runs/`), which gives
its own commit, or from the command named there. The block is **not signed
off**, and the RTL is not frozen (the candidate and its areas are under
"RTL freeze" below).

The RTL changed at 3c48ca8 and 109c4e7 (`runs/rtl_repairs_a.rst`, `runs/merge_rtl_f.rst`): stores done and busy
follow the store descriptors pushed to a lane, an expired or read-held
pending write drains ahead of reads and of entries ranked only by a full
buffer, and the register crossing's halves reset each other through a
four-phase handshake, so that a fabric reset never tears a PUSH and a reset
of any width or spacing replays no command. It changed in the merge
partition at 429b660 to 0a36953 (`runs/merge_rtl_g.rst`): reads and
first-class drains of a port take turns while both wait, and the drain
choice keeps four copies of its full flag. It changed there again at
b385408 (`runs/merge_rtl_h.rst`): released and new reads of a port take
turns while both wait, so that reads which drains keep releasing no longer
hold back a new read, and a write of its line, without bound. Each fault
has a directed run that fails on its base and passes now (`make directed`,
`make directed-base`).

The lane RTL did not change, and the lane was **signed off** at it
(`runs/lane_route_i.rst`, `SIGNOFF PASS agu_lane-base`, 29 passed, recorded
in `runs/signoff.csv`): the lane rebuilt from synthesis at f31fcd7 missed
one output budget and three TT clock slews, and the routed timing repair
closes both (be94ae3): +3.6 ps setup at SS, +1.4 ps hold at FF and 51.6 ps
worst clock slew at TT. Its utilization (53.31%) stays open against 48%.
The databases of both of its sign-offs, and of its layout ECO's, were lost
with their machines. Built once more from synthesis (`runs/lane_route_j.rst`),
the lane repeated every figure up to its global route, but its detailed
route did not repeat the last rebuild's (29,474 markers after pass 0
against 29,442), and it was stopped in pass 3 to leave the memory to the
merge partition. So the next lane database is a new layout, whose routed
repairs, views and sign-off must run again before the top reads it.

The merge partition is being laid out at b385408. Its build of
`runs/merge_route_j.rst` was lost with its machine, and the build of
`runs/merge_route_k.rst` repeated synthesis, placement (-95.4 ps), the
tree (-98.7 ps) and the global route's first repair, but its last fresh
route read -289.1 ps (TNS -52.194 ns, hold -120.6 ps, no overflow) against
-175.7 ps, on the slot grant's fan-out into `u_in/req_ready[3]`. The global
route stage routes the strip afresh around its last repair (`route_fresh`),
because the incremental route had given a repeater net of that repair 351
ps of wire (-345.4 ps). The partition's detailed route now stops after
pass 14, and its routed repair gives the nets that it takes up a whole new
global route instead of an incremental round (`route_eco_fresh`), which
took 1 h 45 min in a trial; that path has not yet run. The detailed route
matched that of 0a36953 for two passes (25,026 markers after pass 1) and
was stopped in pass 2, since it could not end within the session; the
detailed route, routed repairs, views and sign-off are open. The last finished merge layout, with GDS,
views and a whole sign-off, is of 03a89f8 (`runs/merge_route_e.rst`),
before every repair of the merge RTL above, and its layout at 0a36953
(`runs/merge_route_i.rst`) serves only as a record.
The top has no finished layout at any commit: no GDS or sign-off. It was
placed again at b385408 on the abstracts of the partitions' latest
builds (`runs/top_route_z.rst`, -100.3 ps placed on the crossbar's ready
outputs), and on early views of both partitions its tree read -89.5 ps and
its global route -47.1 ps (TNS -0.323 ns, hold -53.9 ps before the routed
repair); a fresh route around its last repair read -60.5 ps and TNS -3.472
ns there, so the top keeps the incremental route. So the repairs of the
merge and top RTL above are in no finished layout of those levels. The
merge and top figures in the table that name `merge_route_e`,
`merge_route_f`, `top_route_g` or `top_route_l` are of the layouts of the
RTL before the repairs. Figures that rest on the typical-only SRAM views or on the
partitions' abstracts or early views are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| unit-stride throughput | at least 271 GB/s | 271.47 GB/s | bench `+test=workload` |
| strided loads | 1.0 element a lane-cycle | 1.0000 | bench `+test=strided` |
| read latency, address generation to scratchpad port | at most 7 cycles | 6 cycles | `make read-latency` |
| read latency, return to `te_ld_valid` | at most 7 cycles | 6 cycles | `make read-latency`, bench `+test=latency` |
| setup at SS, lane | 943 ps met | +3.6 ps signed off on the rebuilt lane with the closure repair (worst `u_addrgen/partial[3][31]`); +1.7 ps on the lost database of the first sign-off | `runs/lane_route_i.rst` |
| setup at SS, merge | 943 ps met | -300.3 ps on the final database of the RTL before the repairs (TNS -140.2 ns); at b385408 -289.1 ps at global route (TNS -52.194 ns, no overflow; -175.7 ps in the lost build of `merge_route_j`), worst a read slot's port into `u_in/req_ready[3]` through the slot grant | `runs/merge_route_e.rst`, `runs/merge_route_k.rst` |
| setup at SS, top (estimate) | 943 ps met | placed at b385408 and on early views of both partitions' latest builds, -89.5 ps after the tree and -47.1 ps at global route (TNS -0.323 ns, `top_route_z`, worst a scratchpad return bit into the crossbar); on the earlier placement, -25.8 ps after the tree and -47.7 ps at global route (`top_route_y`, worst lane 3's descriptor ready into `u_descq`); on the partitions' final views of the previous layouts, -64.8 ps after the clock tree and -142.0 ps on global-route parasitics after setup repair (28 endpoints, worst `u_lane3/rst_n`); on early views of the rebuilt partitions with the reset copies clocked early, -49.2 ps after the tree; at the repaired RTL on an early merge view, -61.1 ps after the tree and -169.9 ps at global route (worst a scratchpad return bit into the crossbar) | `runs/top_route_z.rst`, `runs/top_route_y.rst`, `runs/top_route_g.rst`, `runs/top_route_l.rst`, `runs/top_route_o.rst` |
| hold at FF | 0 or better | lane +1.4 ps signed off (+16.4 ps at TT, `runs/lane_route_i.rst`); merge -6.6 ps on the final database of the RTL before the repairs, -120.6 ps at global route at b385408 before the routed repair (`merge_route_k`); top -53.9 ps at global route on early views before the routed repair (estimate, `top_route_z`) | same runs |
| port registers within 5% of the period of the mean clock arrival | 47.15 ps | lane 32.4 ps signed off (`runs/lane_route_i.rst`); merge 101.5 ps on one register (`u_in/req_ready[3]`) of the RTL before the repairs, which the clock stage now taps from a clock gate's feed (`runs/merge_route_f.rst`) | same runs |
| cells after synthesis, lane / merge / top's own | 23,000 / 18,000 / 12,000 (estimates) | 48,628 / 55,416 / 17,852 | signoff record, `runs/merge_route_h.rst`, `runs/merge_rtl_b.rst`, `runs/top_floorplan.rst` |
| utilization, partitions | 48% | lane 53.31% on the database of its first sign-off, not measured again on the rebuild (`runs/lane_route_i.rst`), merge 35.13% on the final database of the RTL before the repairs and 36.54% at global route at b385408 (`runs/merge_route_k.rst`) | `make utilization`, same runs |
| SLVT share | at most 35% | lane 22.95% on its signed-off database (`lane_route_i`), merge 16.77% and top 17.81% placed | `make vt-share` |
| outline | about 2:1 | 514.08 x 284.58 um (1.806) | `make outline`, `runs/top_place_f.rst` |
| top channels | at most 10 um | widest 6.912 um | `make channels` |
| crossbar band (DR2) | no overflow | no overflow after 12 extra rounds on the 78.84 um strip with the partitions' slew limit (`top_route_g`) | `runs/top_route_g.rst`, `runs/dr2_band.rst` |
| merge route (DR8) | no overflow | no overflow at global route with the data pins spread (`merge_route_d`); detailed route ends with 5 markers after 20 passes (`merge_route_e`) | `runs/merge_route_d.rst`, `runs/merge_route_e.rst` |
| static IR drop | 3% a rail, 1% a partition | lane 0.40% signed off (`runs/lane_route_i.rst`); merge VDD 0.75%, VSS 0.74% on the layout before the repairs | same runs |
| DRC and LVS | no class of error beyond a stock block's | lane: DRC, routing and LVS pass on its signed-off database (`lane_route_i`); merge: DRC passes, LVS 3 shorts (5 routing markers) | same runs |
| coverage | 90% of lines and branches | passes at every level | `signoff run --only coverage` in CI |
| mutants | 85% of 30 and 70% of 20 | every level passes; merge 29 of 30 and 16 of 20 at b385408 | `runs/merge_mutants.rst`, CI |
| scan chains | 8 a partition, 9 at the top | all shift through on the lane's and the merge partition's final databases | `make scan-shift` |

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
* The repairs of stores done, busy, the pending drain order and the
  register crossing's resets, each with a directed run that fails on
  b25773c and passes now, and the review of those repairs (R4-1 to R4-4 in
  `doc/design_review.rst`, `runs/rtl_repairs_a.rst`). The turns of reads
  and first-class drains on a port (R5-1, `runs/merge_rtl_g.rst`), whose
  directed run fails on cdf3f54 and passes now, and the turns of released
  and new reads on a port (R5-2, `runs/merge_rtl_h.rst`), whose directed
  run fails on e7778c1 and passes now.
* `make test` runs the landing checks in CI, coverage included.
* The lane at the repaired RTL, signed off (`runs/lane_route_i.rst`).
* Both partitions have run, at the RTL before the repairs, from synthesis
  to GDS, views and a whole sign-off: clock tree, global route with hold repair that keeps setup,
  detailed route, fill, extraction, GDS, LEF and Liberty at SS, TT and FF
  each in a session of its own, with their records in `runs/signoff.csv`
  (`runs/lane_route_f.rst`, `runs/merge_route_e.rst`). The top has its own
  clock, route and final stages (`make top-cts`, `top-route-global`,
  `top-route`, `top-final`).
* The project's own checks report their figures and each fails on its bad
  input: scan shift, utilization, channels, outline, SLVT share, read
  latencies, the four-state reset check with the clock-gate assertion (DR7).

What is open:

* The layout and sign-off of the merge partition and the top at b385408:
  the merge partition's detailed route, routed repairs (whose fresh global
  route, `route_eco_fresh`, has not yet run), views and sign-off
  (`runs/merge_route_k.rst`), and the top on the partitions' final views
  (`runs/top_route_z.rst` for its placement and preview). The global route
  stage's repairs still run on incremental estimates, and a fresh route
  after a repair takes part of it back (-88.1 ps on the repair's estimate
  to -175.7 and -289.1 ps in two builds of the same inputs); why the two
  builds' last routes differ was not found out. The merge and top items
  below describe the layouts of the RTL before the repairs, whose causes
  and remedies carry over.
* Lane (`runs/lane_route_i.rst`): signed off, with utilization at 53.31%
  against 48% (`make utilization` fails, pending row `lane_utilization`).
  Hold at FF is +1.4 ps on one scan hop, under the 10 ps margin that flat
  timing at the top may need. No build of the lane repeats the last one
  from the detailed route on, and the signed-off databases are lost
  (`runs/lane_route_j.rst`), so the lane's layout, routed repairs, views
  and sign-off must run again, and its layout ECO after them.
* Merge partition (`runs/merge_route_e.rst`, `runs/merge_route_f.rst`): the
  signed-off layout is at older RTL and its final stage came straight from
  the detailed route, without the routed repair (-300.3 ps at SS, 5
  routing markers with 3 LVS shorts, 35.13% utilization on a strip whose
  height its east-west wiring sets).
* Top (`runs/top_route_i.rst` to `runs/top_route_m.rst`): the floorplan keeps
  a 24.4 um queue fence behind a 2.16 um strip without rows along the
  queue memory's pins; on it the previous partitions' final views gave a
  global route without overflow and a detailed route at 10,267 markers
  after pass 3, stopped with its session (`top_route_k`). On early views of
  the rebuilt partitions the top's clock stage now clocks the reset copies
  20 ps ahead of the registers' mean, which takes them off the worst paths
  (-49.2 ps after the tree against -119.5 ps), but leaves a scan hop from a
  reset copy 41.7 ps short of hold at FF, and that run's global route was
  stopped unfinished. Placed at the repaired RTL, its five-round probe
  left 288 congested tiles at the west end (`top_route_m`), where the
  slave's staging logic and lane 0's return data share one column; with
  the crossing's logic in its own strip below the slave, none
  (`top_route_n`), and 207 tiles over lane 1 that have not been studied. The routed repair stage (`make
  top-route-eco`) has not run. The top has no GDS or sign-off.
* Flat timing and a whole `make signoff` have not run, since the top has no
  final database.
* Every level is far above its cell estimate (`doc/plan.rst`).
* The RTL freeze. It waits for every level's layout at the repaired RTL
  and the top's GDS and sign-off.
* The ECO revision (`doc/eco.rst`): its patches, bench runs and sign-off
  configurations exist, and their lock, design, bench, mutants and
  coverage checks pass at every level (`make eco-signoff-function`). Its strided rate (0.6348 against 1.0) is pending on the
  scratchpad team's approval of the bank mapping. The lane's layout ECO
  on its signed-off final database adds 90 cells and moves none, against
  300, and routes clean, and it was signed off (`runs/eco_layout_b.rst`,
  `SIGNOFF PASS agu_lane_eco`, 29 passed) on the lane database of
  `runs/lane_route_i.rst`, which is lost; it runs again on the next lane
  layout. The merge
  partition's layout ECO has run only on copies of early databases
  (`runs/eco_layout_a.rst`), and the top has no layout ECO.
* The lane's routed repair names one net of its own, `net9333`
  (`eco_extra_nets` in `flow/agu_lane/route_eco.tcl`), whose wires it
  destroys before its route because that route once stopped on it. In the
  rebuilt and signed-off lane it names the net of a hold buffer
  (`hold9341` to `hold14604`), which the repair routes again, and changes
  nothing else. The present layout does not need it, but taking it out
  of the build means running the lane's routed repair and every stage
  after it, and the sign-off, again, which has not been done.

## RTL freeze

The RTL is not frozen yet. The candidate is `rtl/` at b385408, the last
commit that changed it (the repairs of `runs/rtl_repairs_a.rst`, the drain
choice's timing of `runs/merge_rtl_f.rst`, the turns and drain choice
copies of `runs/merge_rtl_g.rst`, and the turns of released and new reads
of `runs/merge_rtl_h.rst`). The
layouts of the earlier candidate (eb7809b) left misses in layout, clock
trees and the top's floorplan, not in the RTL. The freeze is declared once
every level has been laid out at this RTL and the top has its GDS and a
whole sign-off.

The outlines below are those of the current layouts. Utilization counts
standard cells and taps over the core less macros, and the 48% outline
keeps each partition's cells and macros and scales its core to 48%. The
partitions' figures come from their final databases (`runs/lane_route_f.rst`,
`runs/merge_route_e.rst`), so they are the last routed figures, not those of
the candidate RTL. The top's outline follows from its partitions, the 49.14 um
band and its channels (`flow/agu_top/setup.tcl`), before snapping to the
placement grid.

| level | die um | die um2 | core um | core um2 | macros um2 | cells and taps um2 | utilization | core at 48% um2 | outline at 48% um |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `agu_lane` | 120.528 x 152.280 | 18,354.0 | 118.368 x 150.120 | 17,769.4 | 3,112.2 | 8,016.4 | 54.69% | 19,813.0 | about 127.1 x 160.7 (same aspect) |
| `agu_merge` | 479.358 x 78.840 | 37,792.6 | 477.198 x 76.680 | 36,591.5 | 3,346.3 | 11,679.8 | 35.13% | 27,679.2 | 479.358 x 60.2 (same width), which does not route: a 58.32 um strip overflowed (`runs/merge_route_d.rst`) |
| `agu_top` | 514.080 x 284.580 | 146,296.9 | 511.920 x 282.420 | 144,576.4 | partitions | 5,034.9 after the tree (`top_route_j`) | not a target | not a target | about 540.6 x 274.3 (148,278 um2, 1.97:1) with both partitions at 48%, or 540.6 x 293.0 (158,390 um2, 1.85:1) with the merge strip kept at 78.84 um |

## Tools

The project needs these tools on the machine: `signoff` (the project's
sign-off command, configured in `signoff/`), OpenROAD with OpenSTA, Yosys with
its built-in `read_slang`, Verilator 5, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.
`make model` also needs Debian's `rumur`, which it installs when missing.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the landing checks that CI runs (`.ci/run`): signoff's lock, design, bench, mutants and coverage checks of every level, its lock, design and bench checks of the ECO revision's configurations, the four-state reset check and the project's RTL checks with their bad cases, the lane through global placement with its floorplan check, and early sign-off of every level; ends with `N passed, N failed` |
| `make model` | the two Murphi models of the merge protocol (about five minutes, outside CI) |
| `make place-<level>`, `cts-<level>`, `route-global-<level>`, `route-<level>`, `route-eco-<level>`, `marker-eco-<level>`, `timing-eco-<level>`, `final-<level>` | a partition through placement, clock tree, global and detailed route, repair on the routed database, the supply marker repair, the timing repair on the routed wires, and fill, extraction and GDS, into `build/<level>/`; `FINAL_SOURCE_<level>=5_2_route` takes the final stage straight from the detailed route; use one `THREADS` for a level's stages (4 for the lane, 8 for the merge partition) and one `ROUTE_THREADS` for its detailed routes (8 and 12), as `scripts/signoff_all.sh` does |
| `make views-<level>` | the hand-off views of a level in `build/views/<level>/`: GDS, LEF abstract, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and SDC |
| `make top-place`, `top-cts`, `top-route-global`, `top-route`, `top-final` | the top with the partitions' abstracts placed, then with their final views (`PARTITION_VIEWS`, default `build/views`) through clock tree, routing, fill and GDS, into `build/agu_top/` (`TOP_THREADS=4`) |
| `make signoff` | every level rebuilt to its views, `signoff run` on each, and the project's own checks, then the partitions' layout ECO with the same checks and the three ECO configurations (hours, outside CI) |
| `make flat-timing` | every level's final netlist and parasitics in one sta session a mode and corner |
| `make scan-shift LEVEL=`, `utilization`, `channels`, `outline`, `vt-share`, `read-latency`, `reset-xcheck`, `clock-gate-assert` | the project's own checks; each has a `-bad` target that must fail |
| `make merge-compare`, `merge-compare-bad` | the merge RTL against that of `COMPARE_BASE` (default `3091ec4`, read from git) under one random traffic, every output compared in every cycle (outside CI, since it needs the history); since d961ddb the drain order differs from that base on purpose, so `make merge-compare` fails, and it serves only for RTL up to b25773c |
| `make directed`, `directed-base` | the top bench's eight directed runs (stores done beside a beat taken ahead, a write beside read streams and beside a full buffer, a read and a write of one line beside three lanes' store streams on a port whose credits return one at a time, a read and a write of one line beside reads that drains keep releasing, busy during a store, a fabric reset during a PUSH, short core resets in mid-traffic, and two resets in a row), on the working tree's RTL, and on that of their bases read from git (`scarceread` on `DIRECTED_TURN_BASE`, default `cdf3f54`, `releasedread` on `DIRECTED_RELEASE_BASE`, default `e7778c1`, the others on `DIRECTED_BASE`, default `b25773c`), where each run must fail (outside CI, since it needs the history); signoff's coverage and mutants checks run the same eight as an extra bench |
| `make eco-rtl`, `eco-bench`, `eco-directed`, `eco-directed-base`, `eco-stimulus`, `eco-cells`, `eco-signoff-function` | the ECO revision (`doc/eco.rst`): the patched copy of the RTL in `build/eco/rtl`, the bench on it with `AGU_ECO`, the two ECO runs on it and on the base RTL, the base stimulus against that of `5fd6828`, the ECO synthesis of both partitions against the base, and the lock, design, bench, mutants and coverage checks of `signoff/agu_lane_eco.toml`, `agu_merge_eco.toml` and `agu_top_eco.toml`, one level after another (about an hour, outside CI) |
| `make eco-layout-<level>`, `eco-final-<level>`, `eco-views-<level>` | the layout ECO of a partition on its base revision's `build/<level>/6_final.odb`, which must exist, then fill, extraction and GDS, and the views, into `build/eco/<level>/` and `build/eco/views/<level>/`, where `signoff/<level>_eco.toml` and `agu_top_eco.toml` read them; never run by CI |
| `make merge-lines`, `merge-lines-bad` | the top bench's runs that drain pending entries, with a checker bound into `merge_pending` that holds the drain's copy of each line to its tag (outside CI, since each build takes over two minutes) |
| `make crossings LEVEL= DB=` | nets across each vertical line of a placed level, traced to their source, against the horizontal tracks |
| `make review` | the floorplan runs of the design review (DR2, DR8, DR9, DR10) |

`build/` holds every generated file and is never committed.
