Lane at the repaired RTL
========================

The lane was built from synthesis at the RTL of the stores-done and busy
repair (be54061, ``runs/rtl_repairs_a.rst``) with ``make THREADS=4
ROUTE_THREADS=8 views-agu_lane``, with the flow of ``lane_route_g``. The
later repairs (the merge drain order and the register crossing) do not
change the lane's sources. The repair takes the held store beat out of
``st_idle`` and adds a store descriptor flag and ``store_held`` to the
status registers; synthesis gives 48,628 cells against 49,041.

Stage figures
-------------

From the run's ``*.summary`` files and the make log:

=================== ========= ========= ========= ========= ======= =======
stage               WNS ps    TNS ns    hold ps   cells     util.   time
=================== ========= ========= ========= ========= ======= =======
2_floorplan                                       50,672    47.95%  107 s
3_place             0.0       0.000     -10.4     50,558    48.34%  706 s
4_cts               -48.0     -0.937    0.0       56,564    52.70%  519 s
5_1_route_global    0.0       0.000     -1.4      57,503    53.18%  1,420 s
=================== ========= ========= ========= ========= ======= =======

Against ``lane_route_g`` (-65.7 ps after the tree, -16.8 ps and 54.69% at
global route), the global route meets setup, and the clock stage and
global route add 0.9 points less utilization.

Detailed route
--------------

Markers after each pass (``DRT-0199`` in ``detail_route.log``), at 8
threads, beside the merge partition's placement, the top's placement and
the function checks::

  29433 6950 6058 524 218 36 25 25 0

It ended after pass 8 with no marker in 8,281 s, against 3 markers after
pass 20 in 8,274 s for ``lane_route_g``. Extraction took 87 s.

Routed repair, final stage
--------------------------

The routed repair (3,511 s) read -32.6 ps of setup and 1.5 ps of hold on
the extracted wires. From ``route_eco.log``: 5 clock leaves split at 70
ps, one delay buffer ahead of the ungated registers, 15 buffers on 9 nets
from ``repair_design``, no clock gate delayed, hold repair on 139
endpoints with 41 buffers to its 10 ps margin, and setup left at -1.8 ps
on ``scan_out[2]`` on the estimated wires of the changed nets. 351
instances were new, resized or moved, and the route of their nets ended
with no marker (4900 475 320 35 6 6 0), so the supply marker repair found
nothing to do (21 s).

The final stage (fill and extraction, 270 s) reads -26.7 ps at SS (TNS
-0.737 ns), worst ``u_staging/line_bypass`` into
``u_load_rotate/first_data[192]``, and hold -23.4 ps at FF into the
staging memory's ``wd_in[7]``: the memory's clock arrives at 252.2 ps
against 167.9 ps at the launching ``buffer_high[263]``, with the macro's
50 ps hold time, and the four hold buffers on that input were sized on
estimated wires. These are the flow's figures. ``make views-agu_lane`` then wrote the GDS,
LEF, netlist, SPEF and the SS, TT and FF views, one corner a session.

Sign-off
--------

``signoff run signoff/agu_lane.toml -j 4 --record`` on the final database,
beside CI, about 64 minutes: ``SIGNOFF FAIL agu_lane-base (not signed off):
25 passed; failed: clocks; open: slack, electrical``. The figures went to
``runs/signoff.csv``. The new failure is port skew at SS: 3 of 4,389 port
registers over 47.15 ps, worst ``u_load_rotate/first_valid`` at 331.2 ps
against the mean of 279.9 ps (51.3 ps); it is now a pending row
(``agu_lane:clocks``). Checks:

* pass: lock, placement, size, structure, design, grid, LVS (318 s),
  crossings, macros, equivalence (1,034 s), parasitics, corners, routing
  (1,898 s), rtl, coverage and bench;
* open, on the pending rows: slack, with setup -26.7 ps at SS on 106 of
  18,913 endpoints (-0.665 ns in all, worst ``u_staging/line_bypass`` into
  ``u_load_rotate/first_data[192]``), the output ``req_valid`` -21.9 ps
  at its budget (4 endpoints), hold -23.4 ps at FF on 89 endpoints
  (-0.329 ns, the staging memory's data inputs) and -3.3 ps at TT on 4
  scan hops; electrical, with 23, 27 and 35 pins over the 320 ps slew
  limit at SS, TT and FF (worst ``u_element_queue/_4880_/A``, 335.5 ps at
  SS).

``lane_route_g`` signed off -33.1 ps on 111 endpoints and hold -7.7 ps on
12, so setup is better and hold worse. DRC (3,584 s), IR drop and mutants
pass as well.

.. image:: lane_route_h.png

The routed lane (``5_2_route.odb``, ``scripts/layout_picture.tcl``), with
the two staging memories on the west edge.

Open
----

* Port skew of ``u_load_rotate/first_valid`` and two more port registers
  (``agu_lane:clocks``), setup, hold and slews.
* Hold into the staging memory's data inputs (-23.4 ps at FF in the flow),
  whose clock arrives 84 ps after the staging buffer's.
