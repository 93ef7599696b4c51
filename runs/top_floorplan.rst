Top floorplan from the partition outlines
=========================================

``agu_top`` was synthesized with the lanes and the merge partition as black
boxes and floorplanned around the abstracts written from the partitions'
placed databases (``make top-floorplan``). Every size below is derived by
``flow/agu_top/floorplan.tcl`` from the abstracts' outlines and the margins
in ``flow/agu_top/setup.tcl``.

Top logic
---------

The units stay as modules in the netlist. Counts are from the synthesized
netlist of the RTL at ``c06f4ae`` and include the inverters that the
QN-only flops need.

============== ======== ======= ========================================
unit           cells    flops   note
============== ======== ======= ========================================
``top_xbar``   12,584   4,188
``top_ahb``    2,993    922     ``DESC`` staging words (896 flops)
``top_cdc``    1,009    374
``top_descq``  1,226    183     and the ``fakeram7_64x256`` ring
``top_reset``  40       15      4 of them ``DFFASRHQNx1``
total          17,852   5,682   2,853 um2 at synthesis (estimate 12,000)
============== ======== ======= ========================================

An earlier synthesis of the unfinished crossbar, with a spare return
register per port, gave 28,667 cells (22,897 in ``top_xbar``).

Outline
-------

The partition flow set the lane at 120.528 x 162.0 um and the merge strip at
479.358 x 49.68 um, against 92 x 124 and 227 x 50 in the plan. The lane row
sets the width and the stack of strip, band and lane row the height.

=================== ============ =============================================
quantity            plan         derived
=================== ============ =============================================
die                 400 x 206    514.080 x 265.140 um (1.94 to 1)
lane row            y = 80       y = 100.98, four lanes 6.048 um apart
end channels        7            6.912 um west and east
north margin        2            2.16 um
merge strip         centred      x = 17.28, y = 2.16
crossbar band       28           49.14 um
south corners       86 x 52      17.28 and 17.44 um wide
=================== ============ =============================================

The band is 49.14 um for two reasons. At 28.08 um the first global route
overflowed the band (``runs/dr2_band.rst``), and the merge strip's width
leaves corners of 17 um, in which the queue memory (33.25 x 46.8 um) no
longer fits. The memory now stands mirrored at the band's west end, at
x = 9.72 um, beside a column for the west pins, and the band must hold it
with its halo (46.8 + 2 x 1.08 um).

Regions
-------

* A fence of 86.4 um from the west edge, from the core's bottom to the lane
  row, holds ``top_ahb``, ``top_cdc``, ``top_descq`` and ``top_reset``
  (5,268 cells) and the queue memory. Buffers that the flow adds join the
  fence when they are wired to its cells.
* The crossbar has no fence. The global placer bounds a region of several
  boxes by their outline, so a fence of band and east corner also took in
  the west corner: 2,649 crossbar cells were placed there in the first try.
  The crossbar is held to the band by its pins alone.

Pins
----

============ =============================== ======= ================================================
edge         ports                           pins    placement
============ =============================== ======= ================================================
north        ``te{l}_*``                     4,120   straight above the lane pin they feed, same layer
north        ``clk``, ``rst_n``              2       M5, in the channel between lanes 1 and 2
south        ``sp{g}_req_*``                 2,452   straight below the merge pin they come from
south        ``sp{g}_rsp_*``                 2,088   every other M7 track, bit b of the four ports
                                                     side by side, x = 119.1 to 395.7 um, clear of the
                                                     M7 straps
west         ``ahb_*``, ``hclk``,            135     M4, every fourth track, beside the queue memory
             ``hresetn``, scan
============ =============================== ======= ================================================

Power grid
----------

The top's rows get M1 and M2 rails and M5 and M6 straps as in the
partitions. M7 straps of 0.544 um stand every 10.8 um, alternating VDD and
VSS, and land on the partitions' M6 supply pins through a macro grid with
V6 arrays at a cut pitch of 0.078 um. M8 and M9 carry straps of 1.6 um every
10.8 um, joined at a cut pitch of 0.114 um, and the supply pins are on M9.
``check_power_grid`` passes on both nets. The M7 straps reach every
partition supply pin through these V6 arrays:

=========== ====== ======
partition   VDD    VSS
=========== ====== ======
``u_lane0`` 180    150
``u_lane1`` 150    180
``u_lane2`` 150    180
``u_lane3`` 150    180
``u_merge`` 198    198
=========== ====== ======

What failed on the way
----------------------

* The netlist carried ``#(.OPEN_LINES(...))`` on every lane instance, which
  OpenROAD's reader rejects (``STA-0171 syntax error``). Synthesis now drops
  the parameters of black-box instances before writing the netlist.
* The top's four ``DFFASRHQNx1`` were barred by the kit's don't-use list and
  then counted as flops without a scan twin. The top frees the cell, and the
  scan swap leaves those flops alone.
* A swapped flop leaves its group, so the first fence lost every flop. The
  swap now comes before the fence is made.
* Timing-driven global placement stopped in its rebuffering of ``scan_en``
  (``RSZ-2008 buffering pin input54/Y: wire step options empty``, 7,793
  loads). The top is placed routability-driven only, and repair follows.

Not checked here: IR drop of the grid, and the antenna and DRC rules of the
via arrays, which only sign-off judges.
