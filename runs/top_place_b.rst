Top placement with separate reset copies
========================================

This run places the top again after two RTL changes aimed at the worst paths
of ``top_place_a``. It uses the same stages (``make top-place``), both
corners, ideal clocks and placement parasitics, so every figure is an
estimate.

Cause and fix
-------------

In ``top_place_a`` one flop in the west fence drove ``rst_n`` of all five
partitions. The copies in ``top_reset`` (``core_rst_n``, ``lane_rst_n[3:0]``
and ``merge_rst_n``) take the same data, and synthesis folded them into one
flop. A ``keep`` on the registers alone does not prevent this with
``read_slang``, because the attribute stays on the wire. ``opt_merge`` then
joins the one-bit flops and ``wreduce`` drops the duplicate bits of
``lane_rst_n``. Synthesis now splits every flop that drives a wire marked
``keep`` into single bits and sets ``keep`` on those flop cells, before
``synth`` runs. We checked this with ``flow/synth/synth.tcl`` on
``top_reset`` alone:

=============================== ======= ===================
RTL                             flops   reset copy flops
=============================== ======= ===================
before (no ``keep``)            15      1 (``core_rst_n``)
with ``keep`` on the registers  20      6
=============================== ======= ===================

The only flops in the top that drive a kept wire are these three registers.
The partition RTL has no ``keep``, so their netlists should not change, but
they were not synthesized again here.

The floorplan takes the partitions' copies out of the west fence. For every
partition it follows the net from its ``rst_n`` pin back through the
inverter to the flop (``reset_copy_cells`` in ``groups.tcl``). After global
placement both cells are moved beside the pin, just outside the partition's
halo, and detailed placement legalises them. The top's own copy
(``core_rst_n``) stays in the fence with the logic it drives.

``ahb_hrdata`` used the staging words as selected for the crossing
(``stage_words``, a 4:1 mux on the lane bits of the address), followed by a
7:1 mux on the word bits. Reads are now decoded at the address phase into
one select flop per staging word, plus one for the ID register and one for
``FSTAT``. The data phase is an AND-OR of the 28 words. The select flops load
with the address register, so zero-wait reads stay zero-wait, and the port
behaviour is unchanged.

Checks of the RTL
-----------------

* The scratch testbench of the top units passed (24,477 checks, 0 misses).
* A random comparison of the old and new ``top_ahb`` (400,000 cycles, every
  output compared each cycle) found no difference. A copy with the word
  select shifted by one gave 30,108 misses.
* ``signoff run signoff/agu_top.toml --only design,bench`` passed (design 14
  of 14, bench 16 of 16).

Results
-------

The lane's abstract was written again from its current placed database,
whose ``rst_n`` pin is on M5 at x = 15.9 um (116.2 um in the abstract of
``top_place_a``). The merge partition's abstract is still the one of
``merge_place_a``. That database is older than the current merge RTL, so
the merge model is stale.

================================ ============ ============
figure                           top_place_a  this run
================================ ============ ============
flops at synthesis               5,682        5,717
cells (with taps and end caps)   29,893       30,575
cell area (um2)                  3,963        4,084
setup WNS at SS                  -200.7 ps    -124.0 ps
setup TNS at SS                  -2.46 ns     -5.62 ns
hold WNS at FF                   8.1 ps       9.5 ps
================================ ============ ============

As before, the scan enable is left out of the setup figures
(``3_place_scan_en.rpt``: -3,013 ps at ``u_lane3/scan_en``).

================================= =========== ==========
endpoint at SS                    top_place_a this run
================================= =========== ==========
``u_merge/rst_n``                 -200.7 ps   +16.2 ps
``u_lane3/rst_n``                 -195.7 ps   +285.1 ps
``u_lane2/rst_n``                 -153.0 ps   +334.1 ps
``u_lane1/rst_n``                 -33.9 ps    +348.0 ps
``u_lane0/rst_n``                             +256.1 ps
``ahb_hrdata`` (worst bit)        -91.5 ps    +218.3 ps
================================= =========== ==========

The merge copy now stands 1.6 um above its pin::

    u_reset/merge_rst_n$_DFF_P_/QN (SDFHx1)   63.3   63.3 v
    u_reset/_55_/Y (INVx2)                    32.3   95.6 ^
    u_merge/rst_n (agu_merge)                  0.5   96.1 ^
    library setup time                      -802.6  112.4
    slack (MET)                                       16.2

The lane model now asks for its reset 465 ps before the edge. Lane 0's
pin lies above the queue memory, so its copy was legalised into the west end
channel (x = 4.4 um), 18 um from the pin, and still meets with 256 ps. The
worst ``ahb_hrdata`` path starts at a read select flop (32 loads behind five
buffers) and arrives at 753.7 ps against 972 ps.

What remains
------------

The worst paths are now the staging words into the crossing, from
``u_ahb/start_lane[1]`` through the ``stage_words`` mux to
``u_cdc/cmd_data`` (``set_max_delay 943`` from ``hclk`` to ``clk``)::

    u_cdc/cmd_data[214]  -124.0 ps
    u_cdc/cmd_data[15]   -115.5 ps
    u_cdc/cmd_data[14]   -107.0 ps
    u_xbar/lane_data[1537] -10.4 ps   (clk)

This path was at -3.9 ps in ``top_place_a``. Here setup repair ended at
+0.2 ps with no failing endpoint. The 204 hold buffers and the last
detailed placement then moved a few cells of the west fence a long way
(65 um at most). The mux cell ``u_ahb/_3425_`` now stands at
x = 4.5 um, 52 um from the gate it drives, and takes 233 ps on that wire.
Before the lane select fans out, it also goes through a chain of eight
buffers from ``repair_design``.

We repeated setup repair and legalisation once on a copy of the placed
database, outside the make targets. Repair ended at +0.4 ps again, and the
legalisation moved a cell by 64.7 um, which left -41.5 ps at
``u_cdc/cmd_data[214]`` (TNS -0.84 ns, hold 9.5 ps). A second pass helps but
does not close the path, and it is not in ``detail_place.tcl``. Two fixes are
open:

* Find why the last legalisation moves cells of the west fence this far.
* Give the crossing's mux its own lane select, one copy per staging word,
  as was done for the read select. The copies must be marked ``keep``.

Not run: clock tree, routing and any sign-off check beyond ``design`` and
``bench``.
