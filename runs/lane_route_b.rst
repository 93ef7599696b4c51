Lane global route to GDS
========================

The lane with stacked staging memories (``runs/lane_clock_b.rst``, floorplan
of ``ebb4470``) taken from its clock-tree database through global route,
detailed route, fill, extraction and GDS with ``make route-global-agu_lane``,
``make route-agu_lane`` and ``make final-agu_lane`` at ``THREADS=6``.

Hold repair at global route
---------------------------

The global route of ``runs/lane_clock_b.rst`` ended at -72.0 ps after its
setup repair had reached -7.0 ps. The worst paths all start at
``rsp_slot[0]``, the return slot select, which reaches every staging buffer
register through an AND2 and an AO21 that it shares with one bit of
``rsp_data``::

   10   40.1   22.2   28.4  861.3 v input581/Y (BUFx12_ASAP7_75t_SL)
    3   11.4   24.1  103.8  965.0 v place7740/Y (BUFx12f_ASAP7_75t_SL)
   31   36.4   21.7   20.7 1039.4 v u_staging/place7734/Y (BUFx16f_ASAP7_75t_SL)
    1    0.6   15.8   74.9 1114.3 v u_staging/_17616_/Y (AND2x2_ASAP7_75t_SL)
    1    1.3   22.6   39.1 1153.4 v u_staging/_17617_/Y (AO21x1_ASAP7_75t_R)
    1    1.7   16.5   36.6 1190.1 v hold10172/Y (BUFx2_ASAP7_75t_R)
    2    2.8   22.0   38.1 1228.1 v hold8104/Y (BUFx2_ASAP7_75t_R)
    3    2.7   21.7   40.2 1268.3 v hold10173/Y (BUFx2_ASAP7_75t_R)
                               -72.0   slack (VIOLATED)

The data input has a minimum delay of 0 at the mean clock arrival, and the
buffer registers are clocked up to 52 ps after the reference register at FF
(``u_staging/buffer_data1[67]`` at 236.5 ps against 184.3 ps), so the data
branch needs about 40 ps of hold delay. Hold repair ran with
``-allow_setup_violations`` and put its buffers behind the shared AO21,
where they delay the select as well (three buffers, 115 ps at SS).

``flow/lib/global_route.tcl`` now repairs hold without
``-allow_setup_violations``, so that a buffer goes only where every path
through it keeps its setup slack (the data branch has 38 ps). It then
repairs setup once more with ``-skip_buffer_removal`` and checks hold
again. Hold repair added about as many buffers as before and left setup
exactly where the setup repair had brought it. The constraints are also read
again after the wires are estimated, so that the port budgets count from the
register nearest the routed tree's mean arrival. The change applies to every
level.

============================== ================ ================
figure                         before (-allow)  after
============================== ================ ================
setup endpoints failing first  395 (-68.8 ps)   374 (-66.8 ps)
setup WNS after setup repair   -7.0 ps          -6.9 ps
hold buffers                   1,049            1,059
setup WNS after hold repair    -72.0 ps         -6.9 ps
setup WNS after second repair  n/a              +0.4 ps
setup WNS at SS, stage end     -72.0 ps         -0.6 ps
setup TNS at SS, stage end     -0.773 ns        -0.001 ns
hold WNS at FF, stage end      0.0 ps           -0.5 ps
overflow                       0                0
cells                          54,026           54,040
utilization                    50.91%           50.91%
stage runtime                  1,014 s          1,138 s
============================== ================ ================

Detailed route
--------------

The detailed route finished clean in 2 h 24 min (9,184 s for the stage)
with a peak of 19.4 GB. Its first three passes covered the whole lane and
took 38 to 44 minutes each::

   pass     0       1      2     3    4    5    6    7    8
   markers  25,865  5,750  5,113 333  28   14   3    3    0

Most markers of the first passes were end-of-line keep-out and spacing on M2
and M3. ``check_antennas`` found 0 net and 0 pin violations (ASAP7's
technology LEF has no antenna rules, so no repair was added). The routed
wire length is 506,843 um with 652,843 vias.

Fill and extraction
-------------------

``flow/lib/final.tcl`` stopped at ``[ERROR DPL-0050] No fillers found for
RVTN``, because it offered only the LVT fillers. It now offers the fillers of
every threshold flavour, and the stage placed 238,096 of them. It also reads
the constraints again after extraction, so that the final report counts the
port budgets as sign-off does.

On extracted parasitics the lane reads -36.2 ps at SS (TNS -4.778 ns) and
-0.2 ps of hold at FF. Every failing setup path is still ``rsp_slot[0]`` into
``u_staging/buffer_data*``::

    3    9.2   24.8  117.9  956.2 v place7740/Y (BUFx12f_ASAP7_75t_SL)
    1    0.6   18.1   95.5 1126.7 v u_staging/_18096_/Y (AND2x2_ASAP7_75t_SL)
    1    1.8   27.6   42.8 1169.5 v u_staging/_18097_/Y (AO21x1_ASAP7_75t_R)
    4    3.8   27.2   44.8 1214.4 v hold8309/Y (BUFx2_ASAP7_75t_R)
                               -36.2   slack (VIOLATED)

The routed wires of the select tree are slower than the global route's
estimate (``place7740`` 117.9 ps against 93.7 ps), and ``hold8309``, a
buffer of the clock-tree stage, still stands behind the shared AO21, because
``flow/lib/clock_tree.tcl`` repairs hold with ``-allow_setup_violations``
too. The hold miss is ``te_st_data[127]`` into
``u_store_rotate/held_data[127]``, whose clock arrives 51 ps after the
reference register at FF.

Sign-off reads the same figures: -36.1 ps setup at SS on 430 endpoints,
-10.4 ps on outputs (``scan_out[4]`` and 13 more) and -0.4 ps hold at FF
(``runs/lane_signoff_a.rst``).

.. image:: lane_route_b.png

Views and own checks
--------------------

``make views-agu_lane THREADS=6`` wrote the GDS, LEF, netlist, SPEF, SDC and
one Liberty view a corner in ``build/views/agu_lane/``. Each view comes from
its own session, and the FF view carries fast-corner figures:

============================= ======== ======== ========
figure (ps)                   SS       TT       FF
============================= ======== ======== ========
min_clock_tree_path           169.7    134.5    115.2
max_clock_tree_path           306.8    240.6    205.1
req_data[283], 2.88 fF load   474.5    351.9    284.4
============================= ======== ======== ========

The project's own checks on the final database:

================ ====== ==============================================
check            result figure
================ ====== ==============================================
utilization      fail   50.91% (7,462.3 over 14,657.2 um2), 46 to 50%
outline          info   0.791, no ratio target at this level
vt-share         pass   SLVT 26.27% of 51,996 cells
scan-shift       pass   8 chains, 8,874 flops
channels         pass   widest 6.912 um (the top's floorplan)
================ ====== ==============================================

Not done
--------

- The clock-tree stage was not run again, so its hold buffers behind shared
  gates and its port-register spread remain.
- No repair follows the detailed route. A repair on extracted parasitics
  with an incremental detailed route is the next step for the setup, output,
  hold and slew misses.
