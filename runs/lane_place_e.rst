Lane placement at 48% utilization
=================================

The fifth lane run through ``make place-agu_lane THREADS=4``. With four open
lines (``lane_place_d``) the lane used 44.6% of its core less macros, and the
floorplan check held it to 48 +/- 3%, so it failed there::

   FAIL utilization 44.6% of the core less macros, target 48 +/- 3

We kept the width, which the lane row and the merge strip's pin plan depend
on, and lowered the lane from 162.0 to 152.28 um (141 rows of 1.08 um pairs).
The RTL is that of ``lane_place_d``; the synthesis script now also keeps
flops that drive a wire marked ``keep``, which the lane does not have.

Results
-------

================================ =============== ===============
figure                           162.0 um        152.28 um
================================ =============== ===============
cell area, placed (um2)          7,052           7,067
utilization                      44.6%           48.2%
height over width                1.344           1.263
WNS at SS, layout mode           -28.8 ps        -9.4 ps
WNS at SS, func mode             -18.3 ps        -0.3 ps
TNS at SS, layout mode           -18.1 ns        -0.34 ns
hold WNS at FF, ideal clocks     -6.7 ps         -6.3 ps
================================ =============== ===============

Timed in the func mode (``SIGNOFF_MODE=func``, same database)::

   req_data[170] (output)   required 200.0  actual 200.3  slack -0.3
   req_addr[9] (output)     required 200.0  actual 200.1  slack -0.1

The layout-mode misses start at ``scan_en``, as before. The floorplan check
passes on the placed database::

   PASS utilization 48.2% of the core less macros, target 48 +/- 3
   check_floorplan: build/agu_lane/3_place.odb meets the floorplan and scan targets

Not checked
-----------

* The top has not been placed again with this outline; its records use the
  162.0 um lane.
* Hold after the clock tree, and routing.

.. image:: lane_place_e.png
