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
real abstracts of both partitions (die 514.08 x 265.14 um)::

    cut_um   nets crossbar return queue request other tracks ratio band_nets band ratio
    128.5     841      638     50    76       0    77   3048  0.28       841 2784  0.30
    257.0    1215     1105      9    70       0    31   3039  0.40      1215 2780  0.44
    385.6     826      592     74    67       0    93   3048  0.27       826 2784  0.30

================================ ============= =============
figure                           band 28.08    band 49.14
================================ ============= =============
centre cut, nets                 1,353         1,215
centre cut, free band tracks     1,592         2,780
share of free tracks used        0.85          0.44
global route overflow, total     311,168 (3 rounds, stand-in merge)  see below
global route overflow, band      1,515 tiles   see below
================================ ============= =============

The centre cut carries about 1,100 crossbar nets, close to the 1,024 that
interleaved return pins allow, and 70 descriptor and queue nets.

Checks of the check
-------------------

``cut_count.tcl`` stops with an error when a cell is unplaced or a cut needs
more wires than it has free tracks. On the floorplan database it stopped as it
must::

    [ERROR CUT-0002] 28668 instances in build/agu_top/2_floorplan.odb are not placed, so no cut can be counted.

and with the band taken as 20 um it failed the centre cut::

    200          1288     1169        9       70        0       40     1248     1129     1.14
    [ERROR CUT-0003] 1 cuts need more wires than the band has free tracks.
