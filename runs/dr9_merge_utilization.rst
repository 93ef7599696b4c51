DR9: merge partition utilization
================================

The merge partition was synthesized with the partition flow and placed at
the outline that the flow gave it, and we measured its utilization from the
placed database (``build/agu_merge/3_place.odb``) with the library's own
measure: standard cells and taps over the core less the macros. The run is
``make review-dr9``.

Result
------

The partition does not reach the 48% target. It needs far more area than the
plan assumed, and the strip has already grown into both south corners.

=============================== ================= ===================
quantity                        plan              placed database
=============================== ================= ===================
outline                         227 x 50 um       479.358 x 49.68 um
cells after synthesis           18,000            60,031
flops                           about 6,750       10,314
cell area after synthesis       3,632 um2         8,140 um2
cell area placed (with taps)                      11,227 um2
utilization                     48%               58.08%
peak density of a 5 um bin                        0.90
=============================== ================= ===================

The report line::

    design                   agu_merge
    cell_area_um2            11227.0
    utilization_pct          58.08

Cause
-----

The cell count is 3.3 times the estimate, and the flop count 1.5 times. The
global placer already started at 49.9% of the region (``GPL-0019``), and
repair and scan added the rest. At 48% the same cells would need about
23,400 um2 of core less macros, so a strip one macro tall (47.5 um of core)
would be about 560 um long, wider than the die that the lane row sets
(514 um).

What follows
------------

* A one-row strip cannot meet 48% at this size. Either the merge logic is
  reduced (the pending-tag compare and the input registers dominate), or the
  strip is made two rows tall, which moves the die height by about 50 um.
* The strip's width of 479 um leaves corners of 17 um, so the top's queue
  memory no longer fits the south-west corner. The top floorplan now places it
  at the west end of the crossbar band (see ``runs/top_floorplan.rst``).

The figure rests on a placement without a clock tree and on typical-only
memory views. Timing of this database was not judged here.
