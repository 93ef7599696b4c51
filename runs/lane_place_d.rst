Lane placement at four open lines
=================================

The fourth lane run through ``make place-agu_lane THREADS=4``, after
``OPEN_LINES`` was set to 4 (``3f77f63``, ``runs/sizing.rst``). The lane RTL
is otherwise that of ``lane_place_c``, and outline, grid and settings are
unchanged.

Results
-------

================================ =============== ===============
figure                           8 open lines    4 open lines
================================ =============== ===============
cells after synthesis            48,512          47,723
flops                            9,011           8,874
SLVT share after synthesis       32.5%           34.2%
cell area, placed (um2)          7,309           7,052
utilization                      46.2%           44.6%
WNS at SS, placed, layout mode   -12.6 ps        -28.8 ps
TNS at SS, placed, layout mode   -0.057 ns       -18.1 ns
WNS at SS, placed, func mode     not measured    -18.3 ps
hold WNS at FF, ideal clocks     -9.4 ps         -6.7 ps
================================ =============== ===============

The flow times the layout mode, which leaves ``scan_en`` free so that shift
paths get hold repair. In this run every path below -18.3 ps starts at
``scan_en`` and ends at a staging buffer flop, which the func mode holds at
0 and the shift mode times at 10 ns. Timed in the func mode (the same
database, ``SIGNOFF_MODE=func``)::

   req_data[82] (output)    required 200.0  actual 218.3  slack -18.3
   req_data[188] (output)   required 200.0  actual 212.5  slack -12.5
   scan_out[7] (output)     required 200.0  actual 212.0  slack -12.0

These are the request-link port flops whose scan branch loads the output
net, as in ``lane_place_c``. Every register-to-register path meets 943 ps.

Not checked
-----------

* Hold after the clock tree, and routing.
* The SLVT share after placement was not counted in this run; after
  synthesis it is 34.2%, under the 35% limit.

.. image:: lane_place_d.png
