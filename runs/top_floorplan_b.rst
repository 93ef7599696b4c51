Top floorplan with the 152.28 um lane
=====================================

The lane was lowered from 162.0 to 152.28 um (``runs/lane_place_e.rst``), so
we floorplanned the top again (``make top-floorplan``). The script still
derives every size from the abstracts' outlines and the margins in
``flow/agu_top/setup.tcl``. Only the lane height changed, and with it the die
height. The abstracts were written from the lane's placed database of
``lane_place_e`` and the merge partition's of ``merge_place_b``, both copied
at the start of this work, because the merge database was about to be
replaced by a new merge RTL with the same ports and outline. Floorplanned
again with the current abstracts (the lane placed again with the layout-mode
``scan_en`` multicycle, and ``merge_place_c``), the top came out with the same
figures and the same supply vias.

Outline
-------

=================== ============================ ============================
quantity            ``top_floorplan``            this floorplan
=================== ============================ ============================
die                 514.080 x 265.140 um, 1.94:1 514.080 x 255.420 um, 2.01:1
core                511.920 x 262.980 um         511.920 x 253.260 um
lane                120.528 x 162.0 um           120.528 x 152.28 um
lane row            y = 100.98 um                y = 100.98 um
crossbar band       49.14 um                     49.14 um
lane channels       6.048 um                     6.048 um
end channels        6.912 um                     6.912 um
north margin        2.16 um                      2.16 um
merge strip         x = 17.28, y = 2.16 um       x = 17.28, y = 2.16 um
south corners       17.28 and 17.44 um wide      17.28 and 17.44 um wide
queue memory        x = 9.72 um, fence over it   x = 2.16 um, fence east of it
west fence          x = 1.08 to 87.48 um,        x = 36.49 to 87.48 um,
                    core bottom to lane row      band only
=================== ============================ ============================

The height is 2.16 um below the strip, 49.68 um of strip, 49.14 um of band,
152.28 um of lanes and 2.16 um above them, 255.42 um in all. The project's
own checks pass on the floorplan::

    PASS channels: 10 channels, widest 6.912 um (u_lane3 right to die right edge), limit 10 um
    PASS outline agu_top width over height 2.013 (1.8 to 2.2)

Queue memory and west fence
---------------------------

The first floorplan stood the queue memory at x = 9.72 um, with a column of
8.64 um for the west pins, and the west fence (86.4 um wide, from the core's
bottom to the lane row) covered the memory. The global placer does not count
a fixed memory inside a region as occupied. When we first moved the memory
to the west edge with the fence still over it, global placement left 3,231
of the fence's 5,380 cells (570 um2) on the memory. The detailed placer then
pushed such cells out to either side. In ``top_place_b`` that split the
AHB-Lite slave: 1,266 cells stood in the 7.5 um column beside the pins and
4,404 east of the memory, and paths between the halves crossed 35 um of
memory. The staging-word mux ``u_ahb/_3425_`` ended at x = 4.5 um, 52 um
from the gate it drives.

The memory now stands against the west edge of the band (x = 2.16 um,
mirrored, pins facing east), and the fence is the band east of it, 50.99 by
49.14 um. After global placement all 5,075 fence cells (912 um2) lie in it.
The west pins stay on the west edge beside the memory, and their wires cross
it on M5 and M6, which the memory leaves free.

The south-west corner under the memory reaches the rest of the top only
across the memory, and pdngen found no strap for its top row::

    [WARNING PDN-0178] Remaining channel (1.0800, 51.2910) - (16.2000, 52.3890) on M2 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Its 188 rows are removed, so the corner carries wires only. It held five
cells in ``top_place_a``.

Pins
----

The top's pins are placed as before: tensor-engine pins above their lane,
request pins below the merge pin they come from, the 2,088 return pins on
every other M7 track clear of the straps from x = 119.06 to 395.66 um, and
the AHB-Lite, fabric clock, reset and scan pins on M4 on the west edge
beside the band.

The lane and merge pin plans agree for lanes 1 and 2. The merge partition
places their request pins on its north edge within the outline of the lane
above, from x = 133.42 to 253.93 um under lane 1 (133.49 to 254.02 um) and
from 260.00 to 380.49 um under lane 2 (260.06 to 380.59 um). They do not
agree for lanes 0 and 3:

============ ================================ ==========================================
lane         lane request pins (south edge)   merge pins (``flow/agu_merge/setup.tcl``)
============ ================================ ==========================================
``u_lane0``  x = 45.8 to 125.4 um             west edge of the strip, x = 17.28 um,
                                              y = 4.2 to 49.8 um
``u_lane3``  x = 425.5 to 505.1 um            east edge of the strip, x = 496.64 um,
                                              y = 4.2 to 49.8 um
============ ================================ ==========================================

The strip now spans all four lanes, so the merge pin plan should put
``lane0_req_*`` on its north edge from x = 0 to 110.08 um and
``lane3_req_*`` from 369.28 to 479.358 um (merge coordinates). Lane 3
overhangs the strip's east end by 10.5 um, and about 130 of its 611 request
pins lie east of it, so the merge partition must take those within its last
110 um. ``runs/dr2_band.rst`` routes the top with the pins moved so.

Power grid
----------

The grid is unchanged. ``check_power_grid`` passes on both nets. The lane's
abstract has 28 M6 supply pins of each net where it had 30, so the V6 arrays
on the lanes are fewer:

=========== ====== ======
partition   VDD    VSS
=========== ====== ======
``u_lane0`` 168    140
``u_lane1`` 140    168
``u_lane2`` 140    168
``u_lane3`` 140    168
``u_merge`` 198    198
=========== ====== ======

For the clock tree and routing stages the floorplan keeps the top's signals
on M2 to M7, M8 and M9 for power only with the supply pins on M9, and the
partitions as fixed macros in R0 whose M6 supply pins are reached by the
top's M7 straps through these V6 arrays.

Not checked here: IR drop of the grid, and the DRC and antenna rules of the
via arrays.
