Why the top's global route did not converge
===========================================

The global route stage of ``top_route_a`` was stopped in its 23rd rip-up
round. We looked for the cause on development views, because the lane's
final views did not exist yet:

* the lane's timing models were written from its routed database
  (``5_2_route``, before the routed repair) with its extracted parasitics,
  one corner a session (tree 260 to 339 ps at SS),
* the merge partition's placed abstract of the 55.62 um strip with the
  stand-in tree of 210 to 450 ps at SS,
* the placed top of ``top_place_e`` (die 514.08 by 261.36 um).

Each idea was judged by a global route of three rip-up rounds at the stage's
adjustment of 0.10 (``flow/agu_top/review_route.tcl``, which now takes
``ADJUSTMENT`` and counts the band's west end, the band, the lanes and the
strip apart). The router lists congested tiles, not the overflow of each
area, so the counts below are tiles and their summed overflow.

.. image:: top_route_b.png

The picture is the probe of the clock-tree database before the fixes. The
blue outline is the west fence.

West end of the band
--------------------

After the tree, three rounds left 3,319 overflow. The band east of the fence
was clean, and almost all the rest sat in the west fence::

    area        markers   overflow layers
    band_west       380        582 - 380
    band              0          0
    lanes           169        238 - 169
    strip            21         21 - 21

The overflow over the lanes and the strip is horizontal, in tiles with no
horizontal capacity next to the west end, so it is spill from the band. A
net that the router pushes there can only come back through the full band,
and the rounds never brought it back.

Every net that crosses the west end east to west must use the band's
horizontal tracks there, about 2,150 a column at an adjustment of 0.10. We
counted the nets whose pins lie on both sides of a vertical line:

===================== ========== ============================================
line                  nets       largest groups
===================== ========== ============================================
x = 42 um             1,926      AHB-Lite slave 705, crossing 329, command
                                 words into the crossing 264
x = 50 um             1,656      AHB-Lite slave 756, lane 0 returns 229
x = 82 um             1,745      lane 0 returns 510, queue 388, lane 0
                                 requests 276
===================== ========== ============================================

The cell area in the fence's 5 um columns showed why the line at 42 um was so
full. The AHB-Lite slave is drawn to its pins on the west edge, beyond the
queue memory, so it packed the column against the memory's pin edge to 86%
(140 of 211 um2 in x = 40 to 45 um), while the queue logic that the memory
serves stood at the fence's east end (57 um2 in x = 80 to 85 um). The
memory's 520 read, write and address wires then ran through the packed column to the
far side of the fence. The keep-out along the memory's pin edge that
``top_route_a`` named had been tried before and made it worse (9,810 against
2,596), because the slave's pull stayed and packed the cells against the
keep-out instead.

Two groups of partition wires cross the same area and cannot be moved by the
top:

* Lane 0's 512 return pins lie above the memory and the fence (x = 20.7 to
  71.1 um), so all its returns leave the crossbar westwards through the
  fence.
* The merge partition's request pins are not in the order of the lane's. A
  request wire runs 29 to 60 um east or west on average, by lane, before it
  drops onto the strip (2,444 wires), and 276 of lane 0's cross the line at
  82 um. The merge pin plan places its pins within each lane's span, but
  not below the lane pin of the same bit.

Fix: the queue and the crossing get a fence of their own, 19.008 um wide,
against the memory's pin edge, and the AHB-Lite slave and the reset
synchronizers fill the rest of the west fence
(``flow/agu_top/floorplan.tcl``). Added buffers join the westmost fence whose
box, stretched to the die's west edge, holds them (``groups.tcl``). Placed
again with the same views:

===================================== ================= =================
figure                                one fence         queue fence
===================================== ================= =================
nets across x = 42 / 50 / 82 um       1,926 / 1,656 /   963 / 977 / 1,031
                                      1,745
busiest 5 um column of the fence      86%               59%
three rounds on the placed top        2,792             1,481
band's west end (tiles / overflow)    173 / 291         0 / 0
over the lanes                        366 / 431         241 / 297
setup WNS at SS, placed               -9.3 ps           -73.8 ps
===================================== ================= =================

Both placements still had 207 tiles over lane 1 on one reset net between two
buffers in the lane channels. The clock stage cuts the channels' rows, so
that net is gone after the tree. The placed WNS of the split fence is on the
crossbar's port ready (``sp0_rsp_ready``), away from the fences.

Tensor-engine pins at the lanes' north edge
-------------------------------------------

The clock stage ran on the split fence (1,223 s, 3,531 hold buffers) and its
global route stage was run in full. Pin access took about 13 minutes and the
rounds about 30 s each. We stopped it in round 51 after 40 minutes. A probe
of 15 rounds on the same database, with the congested tiles written every
third round, left the whole band, the strip and the west end clean and 50
tiles over, all at the lanes' north edge::

    H capacity:5 usage:6 overflow:1 (479.9400, 258.7800) - (480.5100, 259.3500)  te3_ld_data ...
    V capacity:9 usage:11 overflow:2 (479.9400, 258.7800) - (480.5100, 259.3500)  te3_ld_data[20] ...

=========================== ===== ===== ===== ===== =====
rounds                      3     6     9     12    15
=========================== ===== ===== ===== ===== =====
congested tiles             26    51    27    43    56
=========================== ===== ===== ===== ===== =====

The tiles do not clear. The lanes' top edge lies 0.42 um into a tile of
0.57 um, and the router read the lane's M3 and M5 obstruction as closing
every track of that tile (M3 17 used of 16 after the route, one of them
a net). The pins stood
inside that tile, because the partitions were taken as core cells during the
route to open M7 (``top_route_a``). Only M7 then runs north from them, 9
tracks a tile, against up to 13 tensor-engine pins a tile where the load and
store pins overlap. Nets that found no track went sideways along the edge
and into the lane, where no horizontal track exists.

==================================================== ======================
probe on the clock-tree database                      north edge
==================================================== ======================
partitions as core cells, 15 rounds                   26 to 56 tiles
M3, M5 and M7 without adjustment, 15 rounds           18 to 47 tiles
grid origin moved by 0.42 um                          no effect
partitions as blocks, M7 closed again, 3 rounds       0 tiles (206,246 over
                                                      the strip)
==================================================== ======================

As blocks, the partitions' edge pins are reached from the tile outside, and
the north edge is clean, but the router closes the layer above a block's
highest obstruction. The top therefore reads each partition's abstract
without its M6 obstruction, so the partitions stay blocks and only M6 is
closed above their M5 obstruction, and before pin access it closes M6 over
each partition with routing obstructions of its own. These follow the
view's M6 obstruction and leave the partition's M6 supply bars free for the
top's V6 arrays (``flow/agu_top/partition_m7.tcl``). The detailed router sees
the same closure. On the new placement of ``top_route_c`` three rounds left
M3 and M5 with 2 and 3 overflow and the north edge clean.

Hold buffers
------------

We traced the 4,267 hold buffers of the first clock-tree database to the
pins they serve:

========================================================== =========
hold buffers                                                count
========================================================== =========
return ports into the crossbar's entry registers            2,123
scan inputs between neighbouring flops                      1,520
inside the crossing                                         376
crossing into the queue memory's write data                 217
other                                                       31
========================================================== =========

None of them caused overflow: the band east of the fence, where the entry
registers and their buffers stand, was clean in every probe. The entry
registers arrive at 797 ps on average at SS (5% to 95% of them between 766
and 834 ps), about the mean of all registers. A port's minimum delay of 0
counts from that mean, and with 5% derating, the hold uncertainty and the
hold time each entry register needs about 40 ps at FF, so every register
takes a buffer whatever its place in the spread. Clocking the entry gates
earlier would remove them, but the same gates' enables come straight from
``sp*_rsp_valid`` with the 470 ps input budget, and that path already read
-208 ps in the trial with a hold buffer on it. We left the count as it is.

Not run
-------

* The global route stage to its end on these views (stopped in round 51).
* Timing after global route on these views.
