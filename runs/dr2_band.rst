DR2: wires across the crossbar band
===================================

The crossbar band is the only place where the top can route east and west,
because the lanes and the merge strip block M1 to M6 and M7 runs north and
south. We counted the nets that cross three vertical cuts through the band
and compared them with the horizontal tracks there (``scripts/cut_count.tcl``),
then routed the top globally with the partition abstracts
(``make review-dr2``). The die is 514 um wide with the partitions' real
outlines, so the cuts stand at its quarter points (128.5, 257.0 and
385.6 um) in place of 100, 200 and 300 um.

The count takes each net's pins where they are after global placement, and
a cut is crossed when the net has pins on both sides. Free tracks are the
M2, M4 and M6 tracks at the cut that no partition within 5 um and no supply
strap covers. The request links of lanes 0 and 3 cross in the south corners,
so the band must carry every other crossing net.

First band, 28.08 um
--------------------

The first run used the lane's placed abstract and a stand-in merge abstract
at 225 x 49.68 um, with the band at the plan's 28.08 um (die 514 x 244 um)::

    cut_um   nets crossbar return queue request other tracks ratio band_nets band ratio
    128.5    1550      758     78    76     610    28   4652  0.33       940 1592  0.59
    257.0    1353     1214     25    70       0    44   1845  0.73      1353 1592  0.85
    385.6    1950     1022    207    67     610    44   4652  0.42      1340 1592  0.84

The centre cut needs 1,353 of the 1,592 free band tracks. The global router
derates every layer by a quarter, which leaves about 1,190, so the band had to
overflow. A global route cut short after three rip-up rounds confirmed it::

    Total          5411939       1872317           34.60%            31 / 16 / 311168

The overflow sat in the band above the strip and, where the band was full,
spilled onto tiles over lanes 1 and 2 and over the merge strip, whose
horizontal capacity is zero (``runs/dr2_band28_congestion.png``).

.. image:: dr2_band28_congestion.png

The plan's 45 usable tracks a micron assumed that the cells of the band use
none. With the M2 rails, the M6 straps and the derating, about 42 remain, and
the crossbar's own connections take more.

Band of 49.14 um
----------------

The band was raised to 49.14 um, which the queue memory also needs now that
the merge strip fills the south corners (``runs/top_floorplan.rst``). With the
real abstracts of both partitions (die 514.08 x 265.14 um), counted on the
placed top::

    cut_um   nets crossbar return queue request other tracks ratio band_nets band ratio
    128.5     870      634     59    78       0    99   3048  0.29       870 2784  0.31
    257.0    1244      993      9    72       0   170   3039  0.41      1244 2780  0.45
    385.6     837      585     77    66       0   109   3048  0.27       837 2784  0.30

The "other" nets at the centre are mostly repair and hold buffers' wires,
the reset and the scan enable.

The global route of the placed top (``3_place.odb``), held to ten rip-up
rounds (21 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              934117        355600           38.07%            12 /  0 / 11734
    M3             1189684        561562           47.20%             1 /  7 / 91129
    M4              902976        441316           48.87%            19 /  0 / 41821
    M5              884799        335583           37.93%             1 /  5 / 56898
    M6              581751        253382           43.56%             9 /  0 / 16259
    M7              606995         91118           15.01%             1 /  3 / 46497
    Total          5100322       2038561           39.97%            43 / 15 / 264338

We sorted the congested tiles of the router's report by where they lie. The
report lists at most 10,000 tiles of each direction, so the vertical count
over the strip is a lower bound.

=================================== ========== ========== ===============
area                                horizontal vertical   overflow
=================================== ========== ========== ===============
band, outside the west fence        2          0          2
band, west fence (x < 87.5 um)      3,612      7          17,131
over lane 0                         3,614      256        6,202
over the merge strip                2,771      9,737      37,430
south corners                       1          0          1
=================================== ========== ========== ===============

.. image:: dr2_band49_congestion.png

================================ ================== ==================
figure                           band 28.08         band 49.14
================================ ================== ==================
merge abstract                   stand-in, 225 um   placed, 479 um
centre cut, nets                 1,353              1,244
centre cut, free band tracks     1,592              2,780
share of free tracks used        0.85               0.45
rip-up rounds                    3                  10
total overflow                   311,168            264,338
congested tiles, crossbar band   1,515              2 (west end apart)
================================ ================== ==================

The crossbar band now routes. The centre cut carries 993 crossbar nets,
near the plan's 1,024, and 72 descriptor and queue nets, on 45% of its free
tracks.

The overflow that is left has two other causes:

* At the band's west end the queue memory (which blocks M1 to M4), the west
  fence with its hold buffers, the west pins and lane 0's request link all
  meet. The link runs from lane 0's south edge down the 17 um corner into
  the strip's west edge, and where the corner is full it spills onto tiles
  over lane 0. With the strip now 479 um long, all four lanes stand above
  it, so the request links of lanes 0 and 3 can land on the strip's north
  edge as those of lanes 1 and 2 do. That is a change to the merge
  partition's pin plan, and it frees the corner.
* Over the merge strip only M7 is open, and most return nets found no
  straight M7 track from their pin to the band within ten rounds. Their
  pins use every other M7 track, so the strip has room for them; whether
  the remaining overflow is a matter of rounds or of the straps' and pins'
  alignment needs a longer route.

Die of 255.42 um
----------------

We ran ``make review-dr2`` again on the placement of ``runs/top_place_c.rst``:
the lane 152.28 um tall, the band still 49.14 um, the queue memory against
the west edge and the abstracts written from ``lane_place_e`` and
``merge_place_b``. The cut count on the placed top::

    cut_um     nets crossbar  return  queue  request  other  tracks   ratio band_nets    band   ratio
    128.5       728      496       8     78        0    146    3048    0.24       728    2784    0.26
    257.0      1284      856       6     72        0    350    3039    0.42      1284    2780    0.46
    385.6       689      387      17     66        0    219    3048    0.23       689    2784    0.25

The centre cut carries 1,284 nets on 46% of its free band tracks. The
"other" nets there rose from 170 to 350 with the fanout trees of ``scan_en``
and the crossbar selects. The global route, held to ten rip-up rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              925218        334607           36.17%             7 /  0 / 3343
    M3             1177607        540536           45.90%             1 /  5 / 79056
    M4              891526        441958           49.57%            18 /  1 / 26294
    M5              875544        370685           42.34%             1 /  8 / 64914
    M6              575144        260815           45.35%            10 /  0 / 11975
    M7              601106        126641           21.07%             1 /  3 / 46952
    Total          5046145       2075242           41.13%            38 / 17 / 232534

.. image:: dr2_band49_c_congestion.png

The band east of the west fence is clean again (5 congested tiles). The
overflow sits in the same two places as before, and each has a cause of its
own.

Over the merge strip the global router takes M7 as full. With no net routed
at all, each gcell that we read over the strip and over lane 1 had 9 of 9 M7
tracks used, where the band has 3 of 9 (the router's derating). The partitions'
abstracts obstruct M6 over their whole outline, and the router closes M7
above such an obstruction while M7 is its top layer. Splitting the merge's M6
obstruction in two did not change that, and with M8 allowed as a trial M7
over lane 1 still had 6 of 9 tracks used. The return nets, which cross the strip on M7, are then
pushed onto M3 and M5, which have no capacity there. We routed the 2,088
return nets alone to find out what limits them:

====================================================== ==============
return nets alone, three rip-up rounds                 total overflow
====================================================== ==============
abstracts as written                                   181,942
no layer derating                                      181,703
no M7 straps                                           181,954
merge abstract without its M6 obstruction              30
the same, with M6 over the strip closed by a region    34
adjustment of 1.0
====================================================== ==============

So M7 has room for the return nets at their pin positions, straps included,
and neither the pins nor the band height is the cause. The detailed router
reads the obstruction as drawn, M1 to M6, and sees M7 open. The global route
of the later stages will meet the same closure, so either the abstracts must
obstruct M6 in a way that leaves M7 open to the global router, or the top's
global route must close M6 over the partitions by region adjustments and take
the M6 obstruction out of its copy of the abstracts. Both are outside the
floorplan (``flow/abstract/lef.tcl``, ``flow/lib/global_route.tcl``).

At the band's west end, lane 0's request link still runs from the lane's
south edge (x = 45.8 to 125.4 um) down the 17 um west corner into the strip's
west edge, because the merge pin plan still puts ``lane0_req_*`` there. With
the queue memory against the west edge, its 611 wires must cross the memory
on M6, the only horizontal layer the memory leaves open. We moved the merge
abstract's lane 0 and lane 3 request pins onto the strip's north edge, under
the lanes' own pins, and routed the same placement again (lane 3's pins
squeezed into the strip's last 71 um, since lane 3 overhangs the strip).
The west end then fell from at least 15,739 to 2,851 and the tiles over
lane 0 from at least 2,705 to 216:

.. image:: dr2_band49_pins_congestion.png

What is left at the west end lies in the 5 um of the fence against the queue
memory's pin edge, which holds the memory's hold buffers and the queue logic
at 96% (``runs/top_place_c.rst``). A keep-out along the memory's pin edge is
the floorplan change for it, and it has not been made.

With the request pins moved and M7 open over the strip as well (the merge
abstract's M6 obstruction replaced by a region adjustment of 1.0 on M6, as
in the last row of the table above), the whole top routes with a total
overflow of 13,990, most of it on M4 and M6 at the band's west end:

.. image:: dr2_band49_open_congestion.png

The report lists at most 10,000 congested tiles of each direction, so counts
marked "at least" are lower bounds.

.. list-table::
   :header-rows: 1

   * - tiles / overflow
     - ``top_place_a``, die 265.14 um
     - ``top_place_c``, die 255.42 um
     - request pins on the strip's north edge (what-if)
     - and M7 open over the strip (what-if)
   * - band, west of x = 87.5 um
     - 3,619 / 17,131
     - at least 5,049 / 15,739
     - 1,352 / 2,851
     - 1,401 / 2,514
   * - band, elsewhere
     - 2 / 2
     - 5 / 5
     - 6 / 6
     - 4 / 5
   * - over lane 0
     - 3,870 / 6,202
     - at least 2,060 / 2,705
     - 178 / 216
     - 135 / 176
   * - over the merge strip
     - at least 12,508 / 37,430
     - at least 12,885 / 36,550
     - at least 10,393 / 31,817
     - 189 / 223
   * - total overflow (router)
     - 264,338
     - 232,534
     - 195,526
     - 13,990
   * - centre cut, nets / free tracks
     - 1,244 / 2,780
     - 1,284 / 2,780
     - same placement
     - same placement

Routed again on the placement of run 4 in ``runs/top_place_c.rst`` (the
current partition models), the top read the same: 1,290 nets at the centre
cut, a total overflow of 232,237, at least 16,745 at the band's west end and
at least 36,577 over the strip.

DR2 still fails. The band itself routes at 49.14 um. The strip's overflow
belongs to the abstracts' M6 obstruction as the global router reads it, and
most of the west end's to the merge pin plan. ``flow/agu_merge/setup.tcl``
should place ``lane0_req_*`` on the strip's north edge from x = 0 to
110.08 um and ``lane3_req_*`` from 369.28 to 479.358 um (merge coordinates).

M7 opened
---------

A small case of one merge abstract and one net across it showed that the
global router closes M7 above an M6 obstruction only when the obstruction
belongs to a block master. The top's global routes now take the partition
masters as core cells for the length of each route, so M6 stays closed and
M7 opens (``flow/agu_top/partition_m7.tcl``). On the placement of run 4 in
``runs/top_place_c.rst`` ten rounds then left 47,169 overflow, from 232,237,
almost all of it on lane 0's request link at the band's west end, over
lane 0 and in the west corner. With the request links on the strip's north
edge and the clock tree built, three rounds at an adjustment of 0.10 left
3,692 (``runs/top_route_a.rst``).

Checks of the check
-------------------

``cut_count.tcl`` stops with an error when a cell is unplaced or a cut needs
more wires than it has free tracks. On the floorplan database it stopped as it
must::

    [ERROR CUT-0002] 28668 instances in build/agu_top/2_floorplan.odb are not placed, so no cut can be counted.

and on an earlier placement (die 400 um wide), with the band taken as 20 um,
it failed the centre cut::

    200          1288     1169        9       70        0       40     1248     1129     1.14
    [ERROR CUT-0003] 1 cuts need more wires than the band has free tracks.
