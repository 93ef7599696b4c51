Lane placement, x4 output buffers
=================================

The second lane run, with output ports on BUFx4f and the lane RTL of the
commit that registers the element-queue write and the slot allocation
(``e44ef3d``). The RTL at the head of the branch did not elaborate at the
time::

   rtl/lane_staging.v:332:23: error: identifier 'unit_head' used before its declaration

so this run read that commit's lane files, given to make as
``RTL_agu_lane``. Outline, density and grid are those of the first run.

Results
-------

================================ =============== ===============
figure                           first run       this run
================================ =============== ===============
cells after synthesis            51,431          49,820
flops                            8,273           8,327
cell area, placed (um2)          7,337           7,327
utilization                      46.4%           46.4%
SLVT share, placed               not counted     24.2%
WNS at SS after global placement -340.0 ps       -389.8 ps
WNS at SS, placed                -93.4 ps        -161.4 ps
TNS at SS, placed                -70.6 ns        -29.0 ns
failing endpoints, placed        1,993           847
hold WNS at FF, ideal clocks     -8.4 ps         -6.1 ps
================================ =============== ===============

The failing endpoints at SS, grouped::

   229   -161.4  port:req_ready -> u_addrgen
    31    -44.8  port:clk -> port:req_data
     5    -36.1  port:rsp_valid -> u_staging
   300    -29.2  port:scan_en -> u_staging
   182    -27.4  port:req_ready -> u_coalesce
    70    -10.5  port:scan_en -> u_desc

Diagnosis
---------

* The worst path is still ``req_ready`` through ``lane_req`` (``free``),
  ``lane_coalesce``, ``lane_desc`` and ``lane_addrgen``
  (``u_addrgen/index[0][17]``): 22 cells, every one already SLVT and
  upsized, 554 ps after the 500 ps input budget. The coalescer change made
  the path two levels longer. Only a registered ``free`` in ``lane_req``
  removes it.
* The x4 output buffers took the ``req_data`` misses from -61 ps to
  -45 ps. The rest is distance and drive: ``u_req`` sits at (94, 67) um,
  67 um above its pins, and the flop's QN drives an unsized INVx1 (72 ps).
* ``rsp_valid`` into ``lane_staging`` is still unregistered.
* The ``scan_en`` misses exist only in the layout mode, which times the
  scan enable with the functional clock so that shift paths get hold
  repair. Neither sign-off mode has them (``func`` holds ``scan_en`` at 0,
  ``shift`` runs at 10 ns).

Without the ``req_ready`` cone the lane would stand at about -45 ps.

.. image:: lane_place_b.png

Next
----

* RTL: a registered ``free`` in ``lane_req`` and a lane return register
  ahead of ``lane_staging``.
* Floorplan: a region for ``u_req`` in the band under the memories, so
  that its output flops sit at the south pins.

Run time on 4 threads: synthesis 121 s, floorplan 93 s, global placement
520 s, repair_design 84 s, detailed placement with timing repair about
6 min. The global route for the overflow figure was stopped after 14
minutes without a result, so overflow is not measured; it now runs on its
own (``make congestion-agu_lane``) instead of at the end of placement.
