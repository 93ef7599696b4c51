Top placement with partition abstracts
======================================

The top's own cells were placed around the four lanes and the merge
partition, each represented by its LEF abstract and by SS and FF timing
models written from its placed database, one corner a session and without
driving cells (``flow/abstract``). The top is therefore timed through the
partitions' Liberty models: paths into and out of a partition end at its
model's setup and hold arcs, and nothing inside a partition is seen. The
models come from placed databases with ideal clocks, and the memories have a
typical view only, so every figure here is an estimate. The lane's
abstract comes from its placed database of run ``lane_place_b`` and the merge
partition's from ``merge_place_a``. Both have been placed again since, and
``make`` remakes the abstracts when a database's content changes.

The stages are ``flow/agu_top/global_place.tcl``, ``repair_design.tcl`` and
``detail_place.tcl`` (``make top-place``), with both corners loaded: setup is
repaired at SS and hold at FF with a 10 ps margin.

Results
-------

================================ ============ ============ ============
figure                           global       repaired     placed
================================ ============ ============ ============
cells (with taps and end caps)   27,884       29,560       29,893
cell area (um2)                  3,578        3,939        3,963
setup WNS at SS                  -51,104 ps   -2,559 ps    -200.7 ps
setup TNS at SS                               -5,103 ns    -2.46 ns
hold WNS at FF                   -13.4 ps     -13.4 ps     0.0 ps
================================ ============ ============ ============

Setup repair found 453 failing endpoints, inserted 59 buffers, resized 87
cells and cloned 6, and then stopped (``RSZ-0062 Unable to repair all setup
violations``). Hold repair inserted 281 buffers: 43 drive the queue
memory's inputs, 229 drive cells of ``top_cdc`` and the rest other hold
buffers. The setup figures of the last column leave out the scan enable
(see below).

The worst paths at SS::

    u_reset/core_rst_n  -> u_merge/rst_n       -200.7 ps
    u_reset/core_rst_n  -> u_lane3/rst_n       -195.7 ps
    u_reset/core_rst_n  -> u_lane2/rst_n       -153.0 ps
    u_ahb/start_lane[1] -> ahb_hrdata[15]       -91.5 ps   (hclk)
    u_reset/core_rst_n  -> u_lane1/rst_n        -33.9 ps
    u_reset/core_rst_n  -> sp1_rsp_ready        -29.2 ps

The merge model asks for its reset 802.6 ps before the clock edge
(``library setup time -802.6``), the lane model for 630 ps, because the
partitions' reset trees are inside the models. The worst hold slack at FF is
8.1 ps, at the queue memory's write data.

Diagnosis
---------

* Synthesis merged the registered reset copies of ``top_reset``
  (``core_rst_n``, ``lane_rst_n[3:0]`` and ``merge_rst_n`` take the same
  data), so a single flop in the west fence drives every partition's
  ``rst_n`` across the die. The plan gives each partition a copy of its own.
  The copies need a keep attribute, and then they can stand free of the
  fence next to each partition's ``rst_n`` pin.
* ``ahb_hrdata`` goes through a read-select net of 92 loads (354 ps on one
  buffer) and the 1.0 ns output budget leaves 972 ps. The select needs
  duplicating.
* The scan enable was timed in the layout mode at the functional clock.
  ``repair_design`` drives it through a chain of about 30 buffers to
  5,700 top flops and the partitions (3.1 ns to ``u_lane3/scan_en``), and
  setup repair stalled on it for 700 passes at -1,153 ps before we stopped
  it. Its setup is now reported before repair and then left out
  (``3_place_scan_en.rpt``: -2,596 ps at ``u_lane3/scan_en``). Neither
  sign-off mode times it so: ``func`` holds it at 0, and ``shift`` runs at
  10 ns. It still wants a buffer tree of its own.

What failed on the way
----------------------

================================ ==========================================================
try                              outcome
================================ ==========================================================
timing-driven global placement   stopped in the rebuffering of ``scan_en`` (``RSZ-2008``)
crossbar fence of two boxes      the placer took the fence's outline, 2,649 crossbar cells
                                 in the west corner
added cells joined by connection the whole crossbar (23,216 cells) followed its wires into
                                 the west fence; only the flow's own buffers join now
added cells joined by location   a return-port buffer over the merge strip joined the west
                                 fence and could not be legalised (``DPL-0017``)
repair buffers joined when any   the reset's repeaters were pulled into the fence, 418 ps
neighbour is fenced              of bare wire to ``u_lane3/rst_n`` (-365.5 ps); a buffer now
                                 joins only when all its cells are in one fence
================================ ==========================================================

Not run: clock tree, routing and any sign-off check. The figures rest on
ideal clocks and on placement parasitics.
