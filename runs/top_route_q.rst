Top at 0a36953: placement, and the partition clock balance
==========================================================

The top was placed again on the abstracts of this build's partitions: the
lane of ``lane_route_i`` and the merge partition placed at 0a36953
(``merge_route_i``). Its tree and global route ran on the lane's final
views of ``lane_route_i`` and an early merge view written from the merge
partition's clock-tree database, while that partition was in its detailed
route::

  make TOP_THREADS=4 top-place
  make THREADS=8 ROUTE_THREADS=12 TOP_THREADS=4 build/agu_top/early_views/agu_merge/agu_merge{.lef,_SS.lib,_FF.lib}
  make TOP_THREADS=4 top-route-global PARTITION_VIEWS=build/agu_top/mixed_views

``mixed_views`` links ``build/views/agu_lane`` and the early merge view.
These runs preview the top; the merge partition's final views take it
through its tree again.

========================== ========= ========= ========= ========= ======= =======
run and stage              WNS ps    TNS ns    hold ps   cells     util.   time
========================== ========= ========= ========= ========= ======= =======
3_place                    0.0       0.000     0.0       32,578    15.45%
q 4_cts                    -38.8     -0.992    -35.0     30,168    16.33%  1,767 s
q 5_1_route_global         -56.6     -0.382    -41.6     30,666    16.55%  1,965 s
r 4_cts                    -116.7    -9.629    -53.9     30,505    16.44%  2,379 s
s 4_cts                    -39.1     -0.863    -34.2     30,177    16.33%
========================== ========= ========= ========= ========= ======= =======

Run q used the clock stage of ``top_route_o``; r and s are the changes
below, and each was stopped after its tree.

Placement and global route
--------------------------

The global route of run q left no overflow (22.90% of all resources). The
return net that ``top_route_o`` routed six times its length is gone with
the new placement. One return net still leaves the band's bottom row the
long way: ``net6428``, from ``wire6429`` at y = 82.2 um, whose guide is
186 um against 34.5 um of half-perimeter (read from the guide file). The
worst paths are the engines' ready inputs into the lanes (``te1_ld_ready``
into ``u_lane1``, -56.6 ps, and ``te2_ld_ready``, -52.9 ps), and hold
misses by up to 41.6 ps at FF on scratchpad return bits into the crossbar
and on the reset copy ``u_reset/merge_rst_n``.

The clock means
---------------

The clock stage balanced the top's registers against the partitions'
mean arrival (the arrival at each partition's clock pin plus the clock tree
path of its slow view), on one delay chain for the top and one for all
partitions. Two faults showed in the means read from run q's databases:

* The top's mean counted the 1,067 hclk registers, which arrive 100 to 500
  ps ahead of clk's. On the global route the mean of all registers read
  546.5 ps and that of clk's 4,705 registers 633.9 ps. The early clocks of
  the reset copies and the routed repair's ungated registers took the same
  diluted means.
* The partitions differ by 134 ps in their own latency (270.3 ps for the
  lane, 404.2 ps for the early merge view at SS). After the tree the lanes'
  registers stood 95 to 140 ps ahead of the top's (615.6 to 660.6 ps
  against 755.5 ps) and the merge partition's 2.4 ps behind. On the global
  route the lanes stood 157 to 170 ps ahead.

A level now names the clock of its means (``mean_clock clk`` in
``flow/agu_top/clock.tcl``), and each partition pin can take delay buffers
of its own (``flow/lib/clock_tree.tcl``).

Run r balanced every partition on the means at SS, with 40 delay buffers.
The lanes' engine ports then missed: their data inputs by up to 53.9 ps of
hold at FF, and lane 3's descriptor ready into the queue at the west end by
116.7 ps of setup. The corners do not scale alike. Balanced at SS, the
lanes' registers stood about 50 ps after the top's at FF, since the top's
delay is a chain of buffers and the lanes' is mostly wire. A port wired
straight to a partition pin has no row for repair at the top, so its setup
at SS and its hold at FF rest on the partition's clock alone.

Run s kept the top's chain on the means and gave each partition pin
buffers while its feedthrough ports' worst setup slack was more than a
step below their worst hold slack. It ended with 19 buffers:

============ ============= =============== ==============
partition    on the means  feedthrough     feedthrough
                           setup ps        hold ps
============ ============= =============== ==============
u_lane0      -107.8 ps     -10.5           -2.8
u_lane1      -91.4 ps      3.6             3.8
u_lane2      -94.9 ps      1.0             7.0
u_lane3      -96.6 ps      -0.4            -7.7
u_merge      2.0 ps        38.7            -34.0
============ ============= =============== ==============

Lanes 0 and 3 have no position at which both pass on placement
estimates. The merge partition's scratchpad credit inputs miss hold by 34
ps while its outputs keep 38.7 ps of setup, so it should stand earlier
against the top's registers, which only a longer chain in front of the
top's registers gives.

Runs t and u
------------

Run t placed the top's chain by the partitions' feedthrough slack as well
(``partition_moves`` in ``flow/lib/clock_tree.tcl``: a partition with a
move of -1 puts a buffer in front of ``clk_port_buffer``, so the top's
registers move later against every partition). Run u is the same stage
after a correction of the chain's position. Both were stopped with their
session during the tree, and their databases were lost with the build
folder; only figures read from run u's log during the run remain:

* Before their pin buffers the lanes' feedthrough inputs read -34 to -74
  ps of setup at SS against +8 to +46 ps of hold at FF.
* The merge partition read +4.2 ps of setup and -16.6 ps of hold on its
  feedthrough inputs, and the late iterations drew both towards -10 ps.

So a window of input setup at SS plus input hold at FF comes out slightly
below zero at the tree for some partitions, and no position of their
clock passes both. The cause we read is the corners: the port
reference of the sign-off is the mean arrival of the top's own registers
in each corner, and the top's register tree is a chain of
``BUFx4f_ASAP7_75t_L`` whose delay at FF is 0.581 of its delay at SS,
while the partitions' wire-heavy clock paths scale by about 0.62 to 0.69
(Liberty tables of the kit and the partitions' SS and FF views). A
partition balanced at SS therefore arrives late against the top at FF,
which costs hold on its inputs. ``BUFx4f_ASAP7_75t_SL`` scales by 0.623
and the RVT buffer by 0.531 in the same tables, so a tree of the SLVT
buffer would follow the partitions more closely; more margin in the
partitions' own port hold and setup is the other remedy.

Open
----

* The balance has not run to its end on the current flow: runs t and u
  were stopped with their session.
* The feedthrough windows of some partitions are below zero at the tree,
  and the global route moves the partitions 30 to 60 ps against the top's
  registers (run q). Both want either more margin in the partitions'
  own port timing or a top tree whose delay scales like the partitions'.
* ``net6428`` and its detour have not been seen after a detailed route.
