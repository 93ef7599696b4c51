Top detailed route, stopped in its fourth pass
==============================================

The top's first detailed route ran on the global route of ``top_route_h``
(the partitions' final views, no overflow, -142.0 ps after setup repair),
at commit fe3ef8b and 8 threads::

    make top-route

It was stopped by hand after 2 h 46 min, 80% of the way through its fourth
pass, because at that rate its 20 passes would not end within the session.
No 5_2 database was saved. Markers after each pass:

=====  ==========  ===========
pass   markers     time
=====  ==========  ===========
0      58,089      33 min
1      41,549      32 min
2      40,561      about 30 min
3      33,992      65 min for 80% of it
=====  ==========  ===========

The merge partition's route (``merge_route_e``) started from a similar
count (56,799) but fell to 4,397 by its fourth pass. Here the count falls
by a few thousand a pass. Memory stayed under 15.5 GB.

Where the markers are
---------------------

After pass 0 most markers lie on the lower layers, where cell pins are
reached, and end-of-line keep-out faults and shorts lead::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   2331      0   1536      0   1026      0    279
    Metal Spacing      388   1344      0   2726      0   1229      0    268
    Short                0   5898    568   4001    102   3476    119    823
    eolKeepOut           0  10197      0   5012      0   6285      0   1689

Every one of the top's 27,657 placed cells stands in the band between the
merge strip and the lane row (514.1 x 49.1 um), 4,989 um2 of cells in
25,260 um2, so the band is both the top's whole standard-cell area and the
channel for every lane-to-merge wire. ``flow/agu_top/review_density.tcl``
on the global route's database gives a peak of 1.07 in 5 um bins, at the
queue's fence at the west end, in the lane fences along the band's top
edge, and in the row of return-port buffers along the merge strip's north
edge (``runs/top_route_i_density.png``). The global route counts 22.8% of
the band's tracks used with the layers held to a tenth of their capacity
(``route_adjustment 0.10``), so it sees no overflow at the hot spots that
the detailed router has to clear.

The route probe
---------------

To see where the markers stand, ``scripts/route_probe.tcl`` ran the first
two passes again on the same database at 8 threads (1 h 49 min, beside the
merge partition's global route and a CI run) and binned the markers of its report in
5 um squares::

    LEVEL=agu_top OUT_DIR=build/agu_top SDC_FILE=constraints/agu_top.sdc THREADS=8 \
      ABSTRACT_DIR=build/agu_top/views PROBE_DIR=... PROBE_PASSES=1 \
      openroad -no_init -exit scripts/route_probe.tcl

Its passes repeat the stopped route exactly (58,089 and 41,549 markers).
The router's report holds at most 10,000 markers of one type, so the map
has 32,085 of the 41,549 (shorts and end-of-line keep-out faults are cut at
10,000 each). Of those, 25,218 (79%) lie in one box of 40 x 50 um, at x 35
to 75 um and y 80 to 130 um, and the fullest 5 um bin holds 1,795
(``runs/top_route_i_markers.png``)::

    fullest bins (x, y of the lower left corner in um):
        55.0  110.0   1795
        60.0   85.0   1603
        55.0   90.0   1484
        60.0  115.0   1455

That box is the queue fence (``u_descq`` and ``u_cdc``, 19.008 um wide)
against the queue memory's pin edge at x 35.41 um, and the west end of the
AHB-Lite fence beside it. The memory's 520 wires leave its east edge into
a fence whose bins run up to 1.07 full, and the router cannot reach pins
and escape there at once. The rest of the band, the lane fences and the
return-port buffer row hold few markers.

What follows
------------

* The queue fence needs room for the memory's wires: a wider fence or a
  lower density in it, and a strip kept free of cells along the memory's
  pin edge, so that its 520 wires escape before they meet the cells.
  Judge it with this probe's first two passes, not with a whole route.
* The global route's adjustment at the top should read the cells' pin
  density as well. At 0.10 it promised tracks that the queue fence does
  not have.
* The routed repair stage (``make top-route-eco``, ``flow/agu_top/route_repair.tcl``)
  is in the flow but has not run, since it needs the routed database.
* Not run: the top's final stage, GDS, sign-off and flat timing.
