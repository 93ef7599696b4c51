DR8: global route of the merge partition
========================================

We routed the placed merge partition globally in a build folder of our own
(``make review-dr8``, ``flow/agu_top/review_route.tcl``), on M2 to M6 with
the kit's adjustment of a quarter, from the partition flow's database
(``build/agu_merge/3_place.odb``, 479.358 x 49.68 um, 82,297 cells, 58.1%).
Congested tiles of the router's report are summed over the two data macros
and the mask register file.

The first run, allowed 50 rip-up rounds at about three minutes each, had
started its sixth when we stopped it. The second run was held to ten rounds
(``ROUTE_ITERATIONS=10``), which took 32 minutes.

Result
------

The partition is over capacity everywhere, not only over its macros::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              504524        969413          192.14%            34 /  1 / 488559
    M3              700690        541446           77.27%             1 / 14 / 4941
    M4              544207        847780          155.78%            28 /  1 / 337632
    M5              549731        178610           32.49%             2 /  9 / 3914
    M6              391031        441255          112.84%            19 /  1 / 71654
    Total          2690183       2978504          110.72%            84 / 26 / 906700

=========================================== ==================
figure                                      value
=========================================== ==================
horizontal demand over resources, M2/M4/M6  192% / 156% / 113%
vertical demand over resources, M3/M5       77% / 32%
total overflow after ten rounds             906,700
congested tiles in the report               12,490
of which over the macros                    4,170 (overflow 65,604)
wire length                                 1.96 m
=========================================== ==================

.. image:: dr8_merge_congestion.png

The picture shows the congested tiles in red over the whole strip, denser
over the two data macros at their top and bottom edges, where the wiring of
the far byte half crosses them. The router lists at most 10,000 horizontal
tiles, so the counts over the macros are a lower bound.

Cause
-----

The strip is 49.7 um tall and 479 um long, so nearly every connection runs
east and west, and the horizontal layers carry twice their capacity while
M3 and M5 stay lightly used. The plan's case for DR8 (620 tracks over the
macros against 650 needed) assumed 18,000 cells. With 60,031 cells after
synthesis the whole partition fails, and the two-beat crossing of the far
byte half does not rescue it.

What follows
------------

* The merge strip cannot route at this size and shape. It needs a second
  macro row (about 100 um tall), which also moves DR9 towards 48%, or less
  logic.
* The run says nothing about the crossing of the macros alone until the
  rest of the strip routes.

Not run: detailed routing. The figures are from a placement with ideal
clocks.
