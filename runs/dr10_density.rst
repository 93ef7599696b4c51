DR10: placement density of the top
===================================

We mapped the density of the top's own cells in 5 um bins, after global
placement and after detailed placement (``make review-dr10``,
``flow/agu_top/review_density.tcl`` and ``scripts/density_picture.py``).
Cells are summed by the zone that their centre falls in. Taps and end caps
are left out. Partitions and the queue memory are grey, the west fence is
outlined in blue.

After global placement:

.. image:: dr10_density_global.png

============== ======== ========== ========================
zone           cells    area um2   size
============== ======== ========== ========================
west corner    0        0          17.3 x 51.8 um
east corner    0        0          17.4 x 51.8 um
band           17,743   3,238      514.1 x 49.1 um
lane channels  301      22         the five channels
============== ======== ========== ========================

The peak bin density is 0.61, and the top's cells take 11.5% of its core
less partitions and memory.

After detailed placement, with repair and 281 hold buffers:

.. image:: dr10_density_place.png

============== ======== ========== ========================
zone           cells    area um2   size
============== ======== ========== ========================
west corner    5        0.5        17.3 x 51.8 um
east corner    0        0          17.4 x 51.8 um
band           20,605   3,678      514.1 x 49.1 um
lane channels  149      19         the five channels
============== ======== ========== ========================

Utilization is 12.7%. The peak bin (1.07, cells counted by their centre)
lies in the west fence against the queue memory's pin edge, where the queue
logic and the hold buffers of the memory's inputs gather.

Findings
--------

* The merge partition grew to 479 um (``runs/dr9_merge_utilization.rst``),
  so the south corners are 17 um wide and hold no cells. The east corner
  only carries lane 3's request link into the strip's east edge, and the
  crossbar's eastern input stage sits in the band above the strip. The
  plan's fix for DR10 (cells in the east corner) no longer applies, and the
  die cannot become narrower, because the lane row sets its width.
* The crossbar gathers in a strip about 15 um tall under the lane row,
  where its output registers meet the lanes' return pins, and over the
  middle 270 um, where the return pins are. The band's lower half stays
  nearly empty. Its height is set by routing (``runs/dr2_band.rst``) and by
  the queue memory, not by cell area.
* The west fence (86.4 um wide) holds the AHB-Lite slave, the crossing, the
  queue and the reset synchronizers, packed beside the queue memory's pins.

On the 255.42 um die
--------------------

We ran ``make review-dr10`` again on the placement of ``runs/top_place_c.rst``
(lane 152.28 um tall, queue memory against the west edge, fence east of it,
no rows in the south-west corner):

============== ======== ========== ========================
zone           cells    area um2   size
============== ======== ========== ========================
west corner    0        0          17.3 x 51.8 um
east corner    0        0          17.4 x 51.8 um
band           21,508   3,796      514.1 x 49.1 um
lane channels  35       3.6        the five channels
============== ======== ========== ========================

Utilization is 13.08% and the peak bin 1.04, along the fence's west edge
against the memory's pins, where the memory's hold buffers stand.

.. image:: dr10_density_place_b.png

DR10 still does not apply. The merge strip spans the die's width below every
lane, so neither south corner holds cells or carries the crossbar's input
stage, and the lane row still sets the die width.
