Top placed at b385408, with a preview of its tree and global route
==================================================================

The top was synthesized and placed again at 2b491d4 (RTL of b385408) on
the abstracts of this session's partitions (``lane_route_j``,
``merge_route_k``, both from their ``3_place.odb``), and its tree and
global route ran on early views written from the partitions' clock-tree
databases::

  make top-synth
  make top-place
  make TOP_THREADS=4 top-early-views
  make TOP_THREADS=4 PARTITION_VIEWS=build/agu_top/early_views top-route-global

All ran at the lowest scheduling priority beside the partitions' builds,
so their times are long. The tree and global route only preview the top:
the partitions' final views take it through its tree again, and every
timing figure of those two stages is an estimate.

==================== ========= ========= ========= ========= ======= =======
stage                WNS ps    TNS ns    hold ps   cells     util.   time
==================== ========= ========= ========= ========= ======= =======
1_synth                                            18,222
3_place              -100.3    -0.151    0.0       32,753    15.55%
4_cts                -89.5     -1.797    0.0       30,595    16.53%  3,340 s
5_1 first            -182.0    -0.934    -53.9     31,069    16.75%
5_1_route_global     -47.1     -0.323    -53.9     31,108    16.77%  2,372 s
trial: route_fresh   -60.5     -3.472    -57.8     31,186    16.81%
==================== ========= ========= ========= ========= ======= =======

The placement differs from that of ``top_route_v`` (32,578 cells, 0.0 ps):
the merge partition's abstract changed with its RTL, and the top's own RTL
did not change.

Placement
---------

The placement's worst paths are the return crossbar's ready outputs,
``u_xbar/lane[2].request[2]`` through the grant's fan-out buffers
(``fanout3897`` to ``fanout3895``, 17 to 32 loads each) and an OR5 into
``sp0_rsp_ready`` (-100.3 ps on ideal clocks against the 470 ps output
budget, and -48.6 ps into ``sp1_rsp_ready``). The placement's repair took
them from -222.0 ps and stopped there. After the tree the same path read
-65.8 ps in a separate timing of the tree database on placement estimates.
After the global route it is not among the 20 worst endpoints, the last of
which reads -2.2 ps.

Global route
------------

The global route left no overflow (22.65% of the resources in use,
10 min 34 s). The worst setup paths are the scratchpad return data into
the crossbar's entry registers (``sp2_rsp_data[171]`` into
``u_xbar/entry[689]``, -47.1 ps), then the engines' store valid inputs into
the lanes (-17.8 ps) and the merge partition's credit inputs (-13.4 ps).
The worst hold path is a return tag into the crossbar's request register
(``sp1_rsp_tag[6]`` into ``u_xbar/lane[1].request[1]``, -53.9 ps at FF);
the top's global route stage does not repair hold
(``flow/agu_top/global_route.tcl``), and the routed repair does. These are
the path families of ``top_route_y``'s run y5 (-47.7 ps, TNS -0.897 ns,
hold -37.1 ps).

Trial: a fresh route around the last repair
-------------------------------------------

The stage was run once more from a copy of the tree database with
``route_fresh`` set, as the merge partition's stage runs
(``flow/lib/global_route.tcl``), in a folder of its own outside make. It
read -77.9 ps after the first fresh route and -60.5 ps (TNS -3.472 ns, hold
-57.8 ps) after the last, worst ``sp3_rsp_valid`` into the clock gates of
port 3's entry registers, against -47.1 ps and TNS -0.323 ns for the
incremental route. The top keeps the incremental route.

Not run
-------

* The top's detailed route, routed repair, fill, GDS, views and sign-off,
  which wait for the partitions' final views. The detailed route was not
  previewed, since its memory and threads would have slowed the merge
  partition's detailed route.
