Top clock tree and route on development partition models
========================================================

The top was placed again on the merge strip of 58.32 um (die 514.08 by
264.06 um, outline 1.947, widest channel 6.912 um) and taken into the new
back-end stages by ``make top-cts top-route-global``, four threads, with
``PARTITION_VIEWS`` pointing at development models, because the final
partition views did not exist yet. The lane's model was written from its
clock-tree database before its staging memories were stacked, and carries
its real tree (208 to 443 ps at SS). The merge partition's model was written from its
placed database with ideal clocks, so its clock pin was given a stand-in
tree of 210 to 450 ps at SS (151 to 322 ps at FF) and its clock arcs were
shifted by the mean of that tree. Every timing figure below rests on these
models and on the typical-only memory view, and is an estimate.

============================================== ================= =================
figure                                         before            after
============================================== ================= =================
first legalisation of the clock stage          497 s, 52.4 um    12 s, 9.4 um
M7 capacity, route of ``top_place_c`` run 4    601,106           2,279,362
overflow after ten rounds, same placement      232,237           47,169
overflow after three rounds, after the tree    24,396 (0.25)     3,692 (0.10)
============================================== ================= =================

Legalisation after the gate copies
----------------------------------

The generic clock stage stalled in its first legalisation on the placed top.
On a copy saved just before that legalisation we found:

* 2,185 of the 2,186 port buffers stood where no row is. The generic stage
  moves every port buffer onto its pin, and at the top the return pins lie
  below the merge strip and the AHB-Lite pins on the queue memory.
* 97 of those buffers belong to the west fence and stood outside it, on
  the memory.
* One clock gate of the crossbar stood inside the fence without being in
  its group.

The stock ``detailed_placement -max_displacement {1000 100}`` then took
497 s and moved cells by 114,267 um in all, 52.4 um at most. The top's
wrappers (``flow/agu_top/clock_tree.tcl``, ``global_route.tcl``) now wrap
``detailed_placement`` (``flow/agu_top/back_end.tcl``). Before each
legalisation, buffers that the flow has added join a fence by location as
in placement, any other added cell inside a fence joins it too, and every
cell that stands off the rows or outside its fence is put on the nearest row
that it may use. The legalisation then uses the top's own displacement of
500 by 250 um. On the same copy the preparation took 6 s and the
legalisation 6 s, with 2,737 um of displacement and 9.4 um at most::

    Legalisation: 1 added cells joined a fence, 2534 cells put on a row.
    max displacement            9.4 u

M7 over the partitions
----------------------

DR2 had left the strip's overflow to the global router reading M7 as full
above the partitions' M6 obstruction. A small case of one merge abstract and
one net across it showed the rule: an obstruction on M6 of a block master
closes M7 above it as well, while the same obstruction as a routing blockage
of the top, or the same master given the type CORE, closes M6 alone.

=========================================== ========== ==========
merge abstract in the small case            M6         M7
=========================================== ========== ==========
as written (BLOCK, M1 to M6 obstructed)     421,842    412,332
without its M6 obstruction                  600,290    853,944
M6 as a routing blockage of the top         422,683    853,944
master type CORE                            422,944    853,944
=========================================== ========== ==========

``flow/agu_top/partition_m7.tcl`` therefore gives the partition masters the
type CORE for the length of each ``global_route`` call and BLOCK again
afterwards, so the detailed router still sees them as blocks. The abstract
writer is unchanged. Routed with ten rip-up rounds on the placement of
``top_place_c`` run 4 (old merge pin plan), the top's M7 capacity rose from
601,106 to 2,279,362 and the total overflow fell from 232,237 to 47,169::

    M4              899166        430430           47.87%            15 /  0 / 18058
    M6              582567        285073           48.93%             8 /  0 / 24588
    M7             2279362        310220           13.61%             1 /  4 / 717
    Total          6736533       2055085           30.51%            33 / 33 / 47169

What was left sat at the band's west end (9,244), over lane 0 (3,698) and in
the west corner beside the strip (5,190), all on lane 0's request link into
the strip's west edge. Over the strip away from that corner it was 1,554,
and in the band east of the fence 1. The merge pin plan now brings that link
down onto the strip's north edge.

Clock tree
----------

The stage cloned the 37 clock gates into 381 copies, moved the port buffers
and built the trees on ``clk_root``, ``hclk_root`` and ``clk_partitions``.
The balance then put 16 delay buffers in front of ``clk_port_buffer``::

    Clock means: top registers 356.1 ps, partition registers 596.7 ps.
    Clock means: top registers 584.4 ps, partition registers 591.3 ps.

Before the balance, the top's ``clk`` registers arrived between 312 and
493 ps at SS (5% to 95% of them between 329 and 405 ps) and between 180 and
317 ps at FF. Gated registers come about 57 ps later than ungated ones at SS,
because each gate copy drives its registers directly from a tree of its own.
``report_clock_skew`` reads 90.7 ps on ``hclk``. Its ``clk`` figure
(557.9 ps) pairs a register with a partition's clock pin and says nothing.

======================================== ============= ============
figure                                   before repair after repair
======================================== ============= ============
setup WNS at SS                          -267.8 ps     -135.0 ps
setup TNS at SS                                        -2.120 ns
hold WNS at FF                           -133.1 ps     -62.4 ps
endpoints failing hold at FF             5,551
hold buffers                                           3,599
cells                                    29,605        33,920
utilization                              12.89%        14.68%
======================================== ============= ============

Setup repair alone reached -13.4 ps (``u_lane3/rst_n``). The hold repair
that follows may break setup, and it left -135.0 ps on the lane 0 reset copy
and -84 ps on the crossbar's ``lane_data`` registers behind the request
selects. Most hold misses before repair were of three kinds:

* Port inputs into the crossbar's entry registers (2,075 on a trial tree).
  Their minimum delay of 0 counts from the register nearest the mean
  arrival, and with 5% derating on both clock paths every register later
  than the mean needs about 40 ps of delay at FF. The kit's HB cells are
  freed for hold repair at the top for this.
* Tensor-engine store ports into the lanes (1,714, -62.4 ps). These nets run
  straight from the pin into the lane with no row between, so repair leaves
  them alone, and their hold rests on the lane's own input margin.
* Scan paths between neighbouring top flops (925, down to -113 ps).

The stage took 1,357 s, most of it in the balance, which legalises the whole
top after each delay buffer.

Global and detailed route
-------------------------

The global route stage (``flow/agu_top/global_route.tcl``) ran on the
clock-tree database. Probes of three rip-up rounds on the same database,
with M7 open, set its layer adjustment:

========================= ========== ========== ==========
overflow after 3 rounds   0.25       0.10
========================= ========== ========== ==========
band, east of the fence   1,103      589
band, west end            4,879      188
over the lanes            2,485      336
over the strip            657        59
total (router)            24,396     3,692
========================= ========== ========== ==========

The congested tiles listed by the router are capped at 10,000 a direction,
so the area counts at 0.25 are lower bounds. The top's ``clock.tcl`` now
gives the router 0.10 on M2 to M7. With that the stage's route had not
ended after 75 minutes: pin access took about 8 minutes and the rip-up
rounds slowed from 1.5 to 4 minutes each, and we stopped it in round 23 of
at most 100 to report. The router prints no overflow between rounds, so
neither its overflow at that point nor the repair on routed parasitics is
known. The rounds would have to converge much faster for the stage to fit
in a run of ``make signoff``. The next candidates are a keep-out along the
queue memory's pin edge, where the fence's hold buffers crowd, and fewer
hold buffers in the band.

Not run
-------

* The end of the global route (stopped in round 23), the detailed route,
  fill, extraction and the GDS. The GDS rule also needs the partitions' final GDS, which do not exist
  yet.
* Sign-off. ``agu_top:slack`` in ``signoff/pending`` carries the figures of
  the clock tree stage.
* The top on the committed merge strip of 55.62 um. This run's floorplan
  read a merge database of 58.32 um, so the top must be floorplanned and
  placed again (``make abstracts top-place``) before its final run.

.. image:: top_route_a.png
