Top placed on the 55.62 um merge strip
======================================

The top placed again by ``make abstracts top-place TOP_THREADS=4`` at
``4a358b0``, with the merge partition's placed abstract of
``merge_place_d`` (479.358 by 55.62 um) and the lane's placed abstract of
``lane_clock_b``. The floorplan script derives the die from the partitions'
outlines::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 514.080 261.360 ) um

================================ ================== ==================
figure                           ``top_place_d``    this run
================================ ================== ==================
merge strip                      479.358 x 58.32    479.358 x 55.62
die                              514.08 x 264.06    514.08 x 261.36
outline, width over height       1.947              1.967
widest channel                   6.912 um           6.912 um
cells                            \                  29,341
WNS at SS (estimate)             -12.8 ps           -9.3 ps
TNS at SS                        -0.013 ns          -0.018 ns
hold WNS at FF                   0.0 ps             0.0 ps
SLVT share                       \                  17.81%
================================ ================== ==================

The worst path runs from the input ``ahb_hready`` into the AHB-Lite slave's
lane selects (``u_ahb/stage[0].slot[3].lane_select``) on ``hclk``. The
figures rest on placed abstracts with ideal partition clocks and on the
typical-only memory view, so they are estimates. Not run on this placement:
the clock tree, routing and sign-off.
