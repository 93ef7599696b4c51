Top clock tree on the 78.84 um strip
====================================

The top's clock stage ran on the placement of ``top_place_f`` (on the
merge abstract with the spread data pins), with the merge partition's
stand-in tree of 210 to 450 ps at SS and, for the lane, the views that
``lane_route_f``'s routed ECO retry left (kept outside the build folder).
That lane database has 2,319 routing markers, so its views are a timing
model only, and every figure here is an estimate::

    make top-views top-cts TOP_THREADS=3 VIEWS_agu_lane=<views of the lane_route_f retry>

The stage took 1,274 s. Its summary::

    setup_wns_ps -77.0
    setup_tns_ns -1.286
    hold_wns_ps -12.3
    cells 29002, utilization 14.90%

A timing report of the stage's database with propagated clocks, one
corner a report, lists as worst::

    u_lane3/desc_data[12] (agu_lane)     1293.09 1370.08  -77.00 (VIOLATED)
    u_lane2/desc_data[12] (agu_lane)     1264.19 1330.98  -66.79 (VIOLATED)
    u_lane1/te_ld_ready (agu_lane)       1046.94 1102.97  -56.03 (VIOLATED)
    u_merge/sp0_req_credit (agu_merge)    408.15  398.19   -9.96 (VIOLATED)   hold at FF
    u_lane3/te_st_data[43] (agu_lane)     401.99  397.09   -4.91 (VIOLATED)   hold at FF

=================================== ================= =================
figure                              ``top_route_e``   this run
=================================== ================= =================
merge strip                         58.32 um          78.84 um
after tree, setup WNS at SS         -28.4 ps          -77.0 ps
after tree, setup TNS at SS         -0.176 ns         -1.286 ns
after tree, hold WNS at FF          -19.9 ps          -12.3 ps
cells / utilization after tree      30,135 / 16.26%   29,002 / 14.90%
clock stage time                    1,217 s           1,274 s
=================================== ================= =================

The descriptor links from the queue at the band's west end to lanes 2 and 3
lead again, 20 um longer on the taller die than before. The global route
of this placement did not run.
