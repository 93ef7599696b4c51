Top with a slew limit on the partitions' pins
=============================================

After ``top_route_f``'s clock tree the worst paths were the descriptor
links from the queue at the band's west end into lanes 2 and 3. One of them
read, with placement parasitics at SS::

    u_descq/desc_data[25]$_DFFE_PP_/QN (SDFHx1)        85.7   779.4
    u_descq/_1182_/Y (INVx4, 81.4 fF)                  56.5   835.9
    u_lane2/desc_data[25] (agu_lane)    slew 1339.3   444.2  1280.1

The inverter drives the bus bit to all four lanes over about 500 um with no
buffer. Design repair never saw it, because the partitions' timing models
give their input pins a capacitance, scalar setup and hold, and no slew
limit. With ``set_max_transition 320 [current_design]`` the same database
reports 357 slew misses instead of 30, 327 of them on partition pins (up
to 1.7 ns at ``u_lane3/desc_data[10]``). A slew that large would also
stretch the lane's own input path, which its model does not show.

The top's SDC now sets the kit's 320 ps limit on the whole design, which
binds the partitions' pins as well, and sign-off's slew check reads it too.
The top was built again from its floorplan at f6f54b9, on the lane's final
views of ``lane_route_f`` and the merge stand-in tree::

    make top-views top-route-global TOP_THREADS=4

=================================== ================= =================
figure                              ``top_route_f``   this run
=================================== ================= =================
slew misses found by design repair  1,749             1,816
buffers added by design repair      3,366             4,198
placed, setup WNS / TNS at SS       -82.7 ps / -0.351 -73.5 ps / -0.107
after tree, setup WNS / TNS at SS   -74.9 ps / -1.324 -47.2 ps / -1.151
after tree, hold WNS at FF          -12.2 ps          -14.8 ps
cells / utilization after tree      28,998 / 14.90%   29,915 / 15.74%
global route overflow               0                 0
at global route, before repair      -548.4 ps         -153.6 ps
at global route, after setup repair -419.2 ps         -83.2 ps
worst after setup repair            u_lane2/desc_data u_lane2/rst_n
=================================== ================= =================

The ``top_route_f`` column's global route was run in this session on the
earlier SDC and stopped in its hold repair; its figures come from its log.
The global route now ends without overflow after 12 extra rounds (11 min
56 s), and setup repair on its parasitics brings the top to -83.2 ps on 108
endpoints, from -548.4 ps.

The stage's first hold repair on the global-route parasitics met 1,636
endpoints at -24.0 ps (worst ``u_merge/lane1_req_data[292]``, an input of
the merge stand-in, whose hold figures come from the placed abstract and
its stand-in tree). It ran about 1 h 50 min at four threads and then
stopped in its own legalisation with DPL-0036. The retry started again from
1,523 endpoints at -22.5 ps and was stopped after 15 minutes, because the
merge partition's final views were ready by then and the top's clock stage
has to be built again on them. No 5_1 database was saved, and the
detailed route was not run.

Clock tree on the partitions' final views
-----------------------------------------

With the merge partition's final views of ``merge_route_e`` in place of
the stand-in, and the lane's views from its supply marker repair, the
clock stage ran again at f832b0c (1,597 s)::

    make top-views top-cts TOP_THREADS=4 VIEWS_agu_merge=build/views/agu_merge

================================  ====================  ====================
figure                            merge stand-in        merge final views
================================  ====================  ====================
setup before repair at SS         (not kept)            -235.6 ps, 332
                                                        endpoints, worst
                                                        u_descq/lane_status
setup after repair at SS          -47.2 ps, -1.151 ns   -64.8 ps, -0.594 ns
                                                        (21 endpoints, worst
                                                        u_lane1/te_ld_ready)
hold before repair at FF          (not kept)            -108.6 ps, 2,988
                                                        endpoints
hold after repair at FF           -14.8 ps              -2.0 ps (2,881 hold
                                                        buffers)
cells / utilization               29,915 / 15.74%       29,874 / 15.72%
================================  ====================  ====================

The global route then ran on those views with its hold repair left to the
clock stage (``route_hold_repair`` set to 0 in
``flow/agu_top/global_route.tcl``, commit 2979611), in 1,838 s::

    make top-route-global TOP_THREADS=4 VIEWS_agu_merge=build/views/agu_merge

It leaves no overflow. Setup reads -170.4 ps on 433 endpoints before
repair (worst ``u_xbar/lane_data[1539]``) and -142.0 ps after it (TNS -0.917
ns, 28 endpoints), worst ``u_lane3/rst_n``. The lane's budget gives its
reset input 200 ps after the clock, and the top's reset reaches lane 3
across the die from the west end, so the reset now binds where the
descriptor links did. Hold reads -37.5 ps with no hold repair at this
stage.

Open: a retimed reset into each lane, a hold repair at the top's global
route that ends in a bounded time
(on the partitions' final views, with the clock stage's hold repair as the
main one), then the detailed route, final stage, GDS and sign-off of the top.
