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
