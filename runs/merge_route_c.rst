Merge link rows below the lane bands
====================================

The hot spot that ``runs/merge_route_b.rst`` left at x = 280 to 360 um is
made by lane 2's link buffers, which found no room under their own pins.
We now keep 16 rows free between the lane bands and the check fence, and
took the strip from synthesis through the clock stage and the flow's global
route again (``make route-global-agu_merge THREADS=4`` in a build folder of
its own, run ``merge_route_c``). The route ended in 76 rounds with 1,689
overflow (GRT-0116), against 19,321 after one round and no convergence in 32
rounds on ``merge_clock_f``. DR8 is still not met.

Nets in the hot spot
--------------------

One round of the global route on the database of ``merge_clock_f`` left
5,506 congested tiles at x = 280 to 360 um. We traced every lane link from
its pin through its port and hold buffers to its register, on the placed
database and on the clock stage's. In 5,122 of those tiles at least one of
the nets in the report's list belongs to lane 2's links, which make 37,367
of the 138,000 entries there (lane 3's links 2,148).

================================ ========= ========= ========= =========
lane data links, 512 each        lane 0    lane 1    lane 2    lane 3
================================ ========= ========= ========= =========
buffers a bit, after the tree    3.16      2.52      4.28      4.82
pin to register, median          1.4 um    8.1 um    5.8 um    2.0 um
path in x, placed, mean          8.7 um    21.1 um   18.3 um   9.5 um
path in x, after the tree, mean  9.3 um    33.5 um   69.2 um   10.6 um
detour, after the tree, mean     0.8 um    14.6 um   53.1 um   1.2 um
link segments across x = 310 um  \         \         126, 426  \
================================ ========= ========= ========= =========

The detour is the length in x of the path from pin to register less the
direct distance. The registers themselves did not move, since they stand
in their lane's band. What moved are the buffers. Of the 2,618 cells on
lane 2's link paths after the tree, 1,059 stand east of the fence's east
end at x = 352 um, and they reach down to y = 38 um. Lane 2's port buffers
stood a median of 2.3 um from their pins when placed and 10.3 um after the
clock stage, which had moved each of them to its pin.

The cause is the floorplan. The lane bands take the top 16 rows, and the
fence's columns began directly below them, from x = 127 to 352 um. A cell
outside both groups may stand in neither, so under lanes 1 and 2 the port
and hold buffers had only the fence's channels, 2.16 um in every 10.8 um,
which the fence's own repair and hold buffers already filled to 76 to 80%
(cell area in 30 x 6 um windows at y = 66 to 72 um). Lane 1 needs 2.5
buffers a bit and still fitted. Lane 2 needs 4.3, because its link
registers are clocked later than lane 0's and lane 1's (mean arrival at FF
199 ps against 183 to 186 ps, and 379 ps against 331 to 340 ps at SS), and
its buffers were pushed to the nearest free rows, east of the fence. Lane
3's buffers stand east of the fence anyway and took no detour.

Fix
---

``flow/agu_merge/floorplan.tcl`` now keeps ``link_rows`` (16 rows,
4.32 um) free between the bottom of the lane bands and the top of the fence
across the whole strip. The fence keeps its 5,614 um2 of cells at the same
density over a lower height, so it takes 22 columns from x = 122.0 to
357.4 um instead of 21. The bands are as before. Moving the port buffers to
their pins now puts them in the free rows right under the pins, and the
hold buffers land next to them.

Results
-------

Figures of ``merge_route_c`` (build/agu_merge/*.summary and
global_route.log of the run):

=============================== ================= =================
figure                          merge_clock_f     merge_route_c
=============================== ================= =================
setup WNS after the tree, SS    -93.8 ps          -109.1 ps
setup TNS after the tree        -10.409 ns        -7.519 ns
hold WNS after the tree         0.0 ps            0.0 ps
cells after the tree            75,143            79,051
cell area after the tree        11,125.0 um2      11,341.7 um2
utilization after the tree      33.46%            34.12%
global route overflow           19,321 (1 round)  1,689 (final)
global route rounds             32, stopped       76 of 100, ended
=============================== ================= =================

The final congestion report of ``merge_route_c`` puts the overflow on M2
(181), M3 (516), M4 (212), M5 (618) and M6 (162), with a largest tile
overflow of 13 horizontal and 11 vertical; total usage 45.15%. The route
gave up at round 76 with GRT-0230 (overflow may no longer rise), so the
stage wrote no 5_1 database and detailed routing did not start.

Stage times (runtimes.txt of the run): synthesis 200 s, floorplan 162 s,
global placement 376 s, design repair 87 s, detail placement 348 s, clock
tree 1,499 s, global route about 40 min to its end.

Not run
-------

- Where the remaining 1,689 overflow lies was not read: the congestion
  regions of this run were not dumped before the session ended. That is
  the next step, ahead of any change.
- No detailed route, GDS, views or signoff of the merge.
- The floorplan change moves the check fence 16 rows down; the fence
  density and channel checks of ``make check-floorplan`` were not rerun on
  this run's floorplan database.
