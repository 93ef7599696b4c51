Lane placement, first run
=========================

The first full run of ``agu_lane`` through detailed placement, with the
lane RTL as of the element-queue change and ``OPEN_LINES`` = 8. Settings
were the committed defaults: die 120.528 x 162.0 um, place density 0.60,
``buffer_ports`` with BUFx2 on every port.

Size
----

Synthesis gave 51,431 cells (8,273 flops, 6,436 um2, SLVT 33.5%),
against the plan's 23,000. The plan's 92 x 124 um outline would have been
filled to about 90%, so we derived the outline again from the synthesized
area:

* cells after scan swap, port buffers and repair: about 7,300 um2
* core less macros at 48%: 15,200 um2, plus two memories with their halos
  (3,470 um2), about 18,700 um2 of core
* at the plan's aspect of 1.348 and a 1.08 um core margin: 120.528 x 162.0 um

The placed database measured 46.4%, inside the 48 +/- 3 tolerance.

Timing
------

The tool's own summary after ``repair_timing``::

   [INFO RSZ-0094] Found 2325 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1072 instances: 291 up, 0 up match, 0 down, 781 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   3_place: setup WNS -93.4 ps, TNS -70.596 ns, hold WNS -8.4 ps

The failing endpoints, grouped by start and end at SS:

====== ========= ==================================
count  worst ps  from, to
====== ========= ==================================
231    -93.4     port ``req_ready``, ``u_addrgen``
245    -61.0     flops, ports ``req_data``
1267   -55.7     port ``req_ready``, ``u_element_queue``
1      -50.7     flop, port ``busy``
90     -28.3     port ``req_ready``, ``u_coalesce``
26     -24.5     port ``rsp_valid``, ``u_staging``
90     -22.6     flops, ``u_staging``
====== ========= ==================================

Causes
------

* ``req_ready`` arrives 500 ps into the cycle and then passes about 20
  levels of logic. In ``lane_req``, ``free = ~req_valid | req_ready`` goes
  to the coalescer, which gates the element queue's pop, the address
  generator's advance and the descriptor handoff in the same cycle (path
  ``u_req/_2685_``, ``u_coalesce/_2830_`` ... ``u_addrgen/index[0][26]``).
  No placement can recover 430 ps of logic after a 500 ps input budget.
  The RTL fix is to make ``free`` registered, for example a two-entry skid
  buffer in ``lane_req``.
* ``rsp_valid`` is used unregistered in ``lane_staging`` (``pending``,
  ``arrived``, ``push_out``), six levels after the 500 ps budget. The plan
  puts a lane return register in cycle 3, so these decisions should start
  from it.
* Every output has 200 ps from the clock (715 ps output budget). The
  request flops sit at y = 72 um, beside ``u_coalesce``, and the pin is on
  the south edge, so the path is flop, inverter (SDFH has only QN), a
  placement buffer and the BUFx2 port buffer driving 10 fF in 93 ps.
* The ``u_staging`` flop-to-flop misses of about 23 ps are the tail left
  after repair.

The unit centres show the pull: ``u_element_queue`` at the north-west,
``u_load_rotate`` and ``u_store_rotate`` under the north pins,
``u_staging`` between the memories, and ``u_req`` at mid height.

.. image:: lane_place_a.png

Fix that followed
-----------------

Output ports get BUFx4f buffers (inputs stay BUFx2), and the placed
database now also gets a global route for its overflow. The RTL causes
above go to the lane's RTL owner.

Run time on 6 threads: synthesis 2 min 45 s, floorplan about 2 min, global
placement about 9 min, repair_design 1.5 min, detailed placement with
timing repair about 7 min.

Not checked: hold after the clock tree (the FF hold figure is with ideal
clocks), routing congestion (added in the next run).
