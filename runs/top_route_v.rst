Top: partition clock chains
===========================

The top was placed again at f31fcd7 (32,578 cells, 15.45%, the figures of
``top_route_q``) on the abstracts of the rebuilt partitions, and its tree
and global route ran on early views of both partitions, written from their
clock-tree databases (``lane_route_i``'s flow and ``merge_route_i``'s
second start)::

  make TOP_THREADS=4 top-place
  make TOP_THREADS=4 top-early-views
  make TOP_THREADS=4 PARTITION_VIEWS=build/agu_top/early_views top-route-global

Both runs preview the top: the lane's early view lacks its routed repair
and the merge view its detailed route.

==================== ========= ========= ========= ========= ======= =======
run and stage        WNS ps    TNS ns    hold ps   cells     util.   time
==================== ========= ========= ========= ========= ======= =======
v 4_cts              -50.3     -0.798    -12.1     30,240    16.35%  1,071 s
v 5_1_route_global   -114.2    -7.656    -52.6     30,737    16.57%  925 s
w 4_cts              -58.7     -0.798    -7.8      30,235    16.35%  1,383 s
w 5_1_route_global   -100.2    -1.057    -44.0     30,742    16.59%  1,486 s
==================== ========= ========= ========= ========= ======= =======

Run v: the balance of f31fcd7
-----------------------------

The balance of ``top_route_q`` (feedthrough slack per partition) ended with
29 delay buffers, 20 of them in front of the top's port buffer, and the
partitions' feedthrough slacks at the tree within 17 ps of zero. The
global route then lost 64 ps: the worst 18 paths went from lane 3's
descriptor ready into the queue head at the west end (-114.2 ps). On them
lane 3's clock pin hung at the end of a 110 um wire from the last buffer
of the partitions' tree, whose delay rose from 48.7 ps on the tree stage's
estimate to 86.6 ps on the global route, with a slew of 264 ps at the pin.
The tree builder had given the five partition pins four levels over 500
um and left the far lanes on long leaf wires.

Fix
---

With ``partition_clock_spacing`` set (60 um at the top), the partitions'
net gets no tree. Each partition pin gets a chain of its own from the
partitions' buffer, one ``BUFx12f_ASAP7_75t_L`` every 60 um along the way
and the last at the pin (``flow/lib/clock_tree.tcl``, PARTITION CLOCK
CHAINS). Run w built 4, 2, 1 and 3 buffers to lanes 0 to 3 (219.2, 92.6,
35.0 and 161.6 um) and 1 to the merge partition (58.2 um), and the balance
added 34 delay buffers. Feedthrough slack at the tree:

============ ============= ============ ============
partition    on the means  inputs       inputs
                           setup ps     hold ps
============ ============= ============ ============
u_lane0      -93.2 ps      4.8          -7.6
u_lane1      -102.8 ps     -4.1         10.8
u_lane2      -96.6 ps      1.8          11.1
u_lane3      -104.6 ps     -5.2         9.1
u_merge      -50.0 ps      -14.3        0.7
============ ============= ============ ============

At global route the descriptor-ready paths are gone from the worst 20 and
the total falls from -7.656 to -1.057 ns. What is left:

* the reset copy of lane 3 into its reset pin (-100.2 ps), clocked early
  through three buffers whose first one reads 114.6 ps on the global route
  against 71.4 ps on the tree's estimate;
* scratchpad return data into the crossbar's entry registers (-99.9 ps of
  setup on some bits and -44.0 ps of hold on others);
* the merge partition's credit inputs (-53.0 ps) and the lanes' store
  valid inputs (-29 to -35 ps), feedthroughs whose setup was -14 and -5 ps
  at the tree.

Both runs show the same cause. The clock wires of the top are slower on
the global route than on the tree stage's estimate (``set_wire_rc -clock
-layer M5``), so every balance that the tree stage makes on that estimate
(partitions against the top, the early reset copies) drifts by 25 to 45
ps after the global route. The clock input itself comes from the north
edge down a channel without rows to the port buffer at y = 129.6 um, 155
um of wire that carries 30.8 fF with a 248 ps slew. That wire is common
to every clock path, so it cancels in register-to-register timing, but it
is the largest single clock wire of the top.

Open
----

* The tree stage should time the clock on routed estimates before it
  balances. Run x shows the balance on a global route, but its repair
  has to run on parasitics that the resizer accepts, which no run has
  shown yet.
* The scratchpad return bits into the crossbar miss setup and hold on
  different bits of one bus, a spread of wire delay from the south pins
  around the merge strip that the placement does not even out.
* A detailed route, the routed repair and the final views of both
  partitions have not been used at the top at f31fcd7 or later.

The layout picture ``runs/top_route_w.png`` shows run w's global-route
database.

Run x: the clock timed on a global route
----------------------------------------

A trial (d98666e) routed the whole top after the tree and let the tree
repairs, the balance and the early clocks time the clock on that route,
taking the nets of new and moved cells again with incremental routes.
The balance then ended with 33 delay buffers and every partition's
feedthrough slack at or above zero but one merge input:

============ ============= ============ ============
partition    on the means  inputs       inputs
                           setup ps     hold ps
============ ============= ============ ============
u_lane0      -67.8 ps      2.7          6.9
u_lane1      -61.1 ps      8.0          17.0
u_lane2      -61.3 ps      7.6          15.4
u_lane3      -62.2 ps      6.9          7.8
u_merge      -8.6 ps       -2.6         5.9
============ ============= ============ ============

The stage then stopped in its setup repair with ``[ERROR EST-0104]
inconsistent parasitics state``, first with the incremental route still
open and again after it was closed and the parasitics estimated anew from
it, so the stage wrote no database and the global route of run x did not
run. The trial was taken out again (e5a247c); the flow keeps the chains
of run w. The tree stage took about 40 minutes to that point against 23
for run w.
