# Bawku-AGU

Bawku-AGU is the strided tensor-access aggregator of one compute cluster. Four
lanes turn descriptors into element streams for the tensor engines on the north
edge, and a merge partition turns the lanes' line requests into traffic on four
scratchpad bank-group ports on the south edge. Descriptors arrive over an
AHB-Lite slave on the west edge. The block is built in ASAP7 with a 943 ps core
clock and is hardened as a lane partition placed four times (`agu_lane`), a
merge partition (`agu_merge`) and a top (`agu_top`), with 12 SRAM macros.

![Top placement with the partition abstracts](runs/top_place.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`, `ordering.rst`,
`timing.rst`, `integration.rst`, `design_review.rst`), the RTL in `rtl/`, the
testbench and reference model in `tb/` and `model/`, the constraints in
`constraints/`, the flow in `flow/` and the run records in `runs/`.

## Status

The figures below were brought together at commit `20954d7`; each comes from
the run record named in the table (`runs/`), which gives its own commit.
The block is **not signed off**: every level is placed, none is routed yet,
and the merge partition and the top still miss setup after placement. Figures that rest on the typical-only SRAM views or on the
partitions' abstracts are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| unit-stride throughput | at least 271 GB/s | 271.47 GB/s | bench `+test=workload` |
| strided loads | 1.0 element a lane-cycle | 1.0000 | bench `+test=strided` |
| return latency, port to `te_ld_valid` | at most 7 cycles | 6 cycles | bench `+test=latency` |
| setup at SS after placement, lane | within about 47 ps of 943 ps | -0.3 ps (func mode; -9.4 ps in the layout mode, all from `scan_en`) | `runs/lane_place_e.rst` |
| setup at SS after placement, merge | within about 47 ps | -508.0 ps | `runs/merge_place_b.rst` |
| setup at SS after placement, top (estimate) | within about 47 ps | -124.0 ps | `runs/top_place_b.rst` |
| hold at FF, ideal clocks | 0 or better | lane -6.3 ps, merge -1.5 ps, top +9.5 ps | same runs |
| cells, lane / merge / top's own | 23,000 / 18,000 / 12,000 (estimates) | 47,723 / 51,402 / 17,852 | `runs/sizing.rst`, `runs/merge_place_b.rst`, `runs/top_floorplan.rst` |
| utilization, partitions | 48% | lane 48.2%, merge 54.9% | same runs |
| SLVT share | at most 35% | lane 34.2%, merge 28.2%, top 27.7% (after synthesis) | same runs |
| outline | about 2:1 | 514.08 x 265.14 um (1.94:1) with the 162 um lane; about 514.08 x 255.4 um (2.01:1) with the lane of `lane_place_e`, not yet floorplanned | `runs/top_floorplan.rst` |
| top channels | at most 10 um | 6.048 um between lanes, 6.912 um at the ends | `runs/top_floorplan.rst` |
| crossbar band (DR2) | no overflow | band routes at 49.14 um; overflow over the merge strip and the band's west end | `runs/dr2_band.rst` |
| merge route over the macros (DR8) | no overflow | 110% of capacity (first merge RTL) | `runs/dr8_merge_route.rst` |
| static IR drop | 3% a rail | not run (needs routing) | |
| mutants | 85% of 30 and 70% of 20 | all three levels pass; merge 26 of 30 and 14 of 20 | `runs/merge_mutants.rst` |

What is closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes.
* The two Murphi models of the merge protocol pass (`make model`), and each
  ordering rule removed from a copy of a model gives a counterexample that the
  bench repeats as a directed case (`doc/ordering.rst`).
* The whole RTL, with the reference model and a self-checking testbench of
  twelve runs that all pass in `signoff run --only design,bench,mutants` of
  every level. The four-state reset check passes (`make reset-xcheck`).
* `make test` passes in a clean clone (14 passed, 0 failed, about 21 minutes).
* `OPEN_LINES` is 4, the setting nearest the lane's estimate; no setting
  brings the lane near 23,000 cells (`runs/sizing.rst`).
* Constraints by level and mode with every exception's reason
  (`doc/timing.rst`), and early sign-off of every level.
* Each level is synthesized with scan and placed at full size with its macros
  on the designed floorplan. The lane meets the placement target.

What is open:

* Merge partition setup at placement (-508 ps): the same-line check of an
  admitted write and the entry update must fall in different cycles
  (`runs/merge_place_b.rst` names the planned RTL change).
* Top setup at placement (-124 ps, estimate): the staging-word path from
  `top_ahb` into `top_cdc` after the west fence's last legalisation, and a
  buffer tree for `scan_en` (`runs/top_place_b.rst`).
* The top has not been floorplanned again with the 152.28 um lane.
* The floorplan runs of the review: DR2 still overflows over the merge strip,
  DR8 overflows over the merge macros, DR9 reads 54.9% against 48%, and DR10's
  fix no longer applies because the strip fills the die's width.
* Every level is far above its cell estimate (`doc/plan.rst`).
* Ten merge mutants still survive (`runs/merge_mutants.rst`), and the merge
  figures sit at the edge of both bars.
* The design review's clock-gate assertion (DR7) is not written; the reset
  check would not catch a credit counter that lost its reset.
* Clock trees, routing, GDS, hand-off views and the whole sign-off run; the
  ECO revisions.


## Tools

The project needs these tools on the machine: `signoff` (the project's
sign-off command, configured in `signoff/`), OpenROAD with OpenSTA, Yosys with
its built-in `read_slang`, Verilator 5, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.
`make model` also needs Debian's `rumur`, which it installs when missing.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the landing checks that CI runs (`.ci/run`): signoff's lock, design and bench checks of every level, the four-state reset check, the lane through global placement with its floorplan check, and early sign-off of every level; ends with `N passed, N failed` |
| `make model` | the two Murphi models of the merge protocol (about five minutes, outside CI) |
| `make place-agu_lane`, `make place-agu_merge` | a partition through synthesis, scan, floorplan and placement, into `build/<level>/` |
| `make top-place` | the top with the partitions' abstracts, into `build/agu_top/` |
| `make review` | the floorplan runs of the design review (DR2, DR8, DR9, DR10) |
| `make reset-xcheck` | the four-state reset simulation of `agu_top` |

`build/` holds every generated file and is never committed.
