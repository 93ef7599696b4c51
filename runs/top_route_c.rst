Top on the lane's final views: global route without overflow
=============================================================

The top was floorplanned, placed, given its tree and routed globally again
with the fixes of ``runs/top_route_b.rst``, three threads in every stage::

    make abstracts top-place TOP_THREADS=3 PLACED_agu_lane=<lane 3_place.odb> PLACED_agu_merge=<merge 3_place.odb>
    make top-views
    make top-cts TOP_THREADS=3 VIEWS_agu_lane=<lane final views>
    make top-route-global TOP_THREADS=3 VIEWS_agu_lane=<lane final views>

The partition views were:

* lane, placement and floorplan: the placed abstract of the rebuilt lane's
  ``3_place`` database, as before;
* lane, from the clock tree on: its final views (LEF and the SS and FF models,
  each written in a session of its own from ``6_final`` with its extracted
  parasitics), tree 254 to 356 ps at SS;
* merge partition: the placed abstract of the strip being re-placed at
  58.32 um (placed at -6.4 ps and 42.05%), with the stand-in tree of 210 to
  450 ps at SS, because no routed merge view exists.

Every merge-side figure rests on that stand-in, and the memories have a
typical view only, so the timing below is an estimate. The die is 514.08 by
264.06 um (outline 1.947) with the taller strip, and the widest channel is
still 6.912 um.

Placed, the top read -87.4 ps at SS (TNS -0.147 ns, 29,642 cells, 13.03%).
The worst path is a cost of the queue fence: ``u_descq/desc_data[22]`` now
leaves from the west end, and one inverter drives the bit to all four lanes
(131.6 fF, 2,386 ps of slew into ``u_lane3``). The clock stage's design
repair buffers it, and no descriptor path is among the worst after the tree.

Global route
------------

The stage's route ended without overflow after 13 rip-up rounds, in 12
minutes after about 14 minutes of pin access::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1003623        418236           41.67%             0 /  0 /  0
    M6              741591        293087           39.52%             0 /  0 /  0
    M7             3099157        256527            8.28%             0 /  0 /  0
    Total          8299582       1813184           21.85%             0 /  0 /  0

    [INFO GRT-0018] Total wirelength: 1120112 um
    [INFO GRT-0303] Global routing runtime = 00:11:57

A probe of the same clock-tree database (``review_route.tcl``, no pin
access, the congested tiles written every third round) showed how the rounds
cleared the west end. It was stopped once the stage had ended:

============================= ========== ========== ==========
after round                   3          6          13 (stage)
============================= ========== ========== ==========
congested tiles               333        61         0
band's west end (overflow)    296        24         0
over the lanes                160        39         0
============================= ========== ========== ==========

=================================== ================ ================
figure                              ``top_route_a``  this run
=================================== ================ ================
lane views                          clock-tree model final views
merge strip                         58.32 um         58.32 um
west fence                          one              queue and AHB-Lite
partitions during the route         core cells       blocks, M6 closed
                                                     by the top
rounds to no overflow               not reached (23) 13
route time                          over 75 min      12 min
=================================== ================ ================

Timing
------

======================================= ============= ================
figure                                  after tree    after global
                                                      route (a)
======================================= ============= ================
setup WNS at SS                         -172.3 ps     -280.1 ps, -250.5
                                                      ps after repair
setup TNS at SS                         -12.686 ns    -41.7 ns before
                                                      repair
setup endpoints failing                 \             573, 46 after
                                                      repair
hold WNS at FF                          -16.1 ps      -103.5 ps (2,638
                                                      endpoints)
hold buffers                            3,589         not finished
cells                                   28,277
utilization                             14.29%
stage time                              1,286 s
======================================= ============= ================

(a) On parasitics estimated from the global route, from the stage's log.

The stage did not end. Its hold repair reported its first iteration and,
about 35 minutes later, stopped in a legalisation of its own::

    [INFO DPL-0034] Detailed placement failed on the following 21 instances:
    [INFO DPL-0035]  wire8805
    [INFO DPL-0035]  load_slew8796
    ...
    [ERROR DPL-0036] Detailed placement failed.
    Error: global_route.tcl, 6 DPL-0036

The 21 cells are buffers that the stage's design repair had just added on
the descriptor link and beside the queue. The hold repair legalises the
cells it touches without the top's preparation (``back_end.tcl``), so
buffers that stand in a fence without belonging to it, or off the rows, are
never joined or moved first. The top's ``repair_timing`` wrapper should run
that preparation before each repair. This was not changed or tried. The
stage took 4,013 s in all and saved no database.

The hold figure after global route (-103.5 ps on 2,638 endpoints, from
-16.1 ps after the tree) comes from the clock nets' wires, now estimated
from their global routes. Its cause was not traced.

After the tree the worst paths start at return ports. On ``sp1_rsp_tag[7]``
into ``u_xbar/lane[0].request[1]`` three HB4xp67 add 324 ps, and on
``sp1_rsp_valid`` into the entry gates' enables one adds 127 ps::

    470.0 1214.3 v input external delay
     40.8 1255.0 v sp1_rsp_valid (in)
    126.7 1381.8 v hold8206/Y (HB4xp67_ASAP7_75t_R)
     26.6 1408.4 v input1097/Y (BUFx3_ASAP7_75t_SL)
    ...
    1570.9   data arrival time   1437.1   data required time   -133.7 slack

The clock stage repairs hold with ``-allow_setup_violations``, and it put
the buffer for the entry registers on the port's own net, ahead of the
input buffer that feeds both the registers and the gate's enable. Without
it the enable path reads about -7 ps. The hold buffers break down as in
``top_route_b``: 2,076 on return ports into the entry registers, 1,143 on
scan inputs in the crossbar, 580 in and out of the crossing.

After global route the worst endpoint is lane 0's return pin
``u_lane0/rsp_data[454]``. Lane 0's return pins lie over the west fences, so
its returns leave the crossbar's registers east of x = 87.5 um and run up to
70 um west.

Not run
-------

* The end of the global route stage (the rest of hold repair, the
  incremental route, legalisation and its report). It stopped with
  DPL-0036, so no ``5_1_route_global`` database exists.
* The detailed route, which the timing above does not justify yet.
* A clock stage whose hold repair may not break setup.
* Sign-off.

.. image:: top_route_c.png

The placed top of this run: the queue memory at the band's west end, the
queue and crossing fence against its pin edge and the AHB-Lite slave's fence
east of it.
