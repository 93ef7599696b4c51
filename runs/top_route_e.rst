Top with the return ports' buffers above their pins
===================================================

``top_route_d``'s global placement left a tenth of the return ports' buffers
in the south corners, 150 to 220 um from their pins, and its global route
did not converge in 21 rounds. The top's detailed placement now moves every
buffer between a south-edge input pin and its first fork straight above the
pin, onto the band's bottom row, before its first legalisation
(``flow/agu_top/detail_place.tcl``).

Only the detailed placement and the later stages ran again, on
``top_route_d``'s floorplan, global placement and design repair, with the
same partition views (the lane's placed abstract of ``lane_route_d`` for
placement, its final views from the tree on, and the 58.32 um merge strip's
placed abstract with the stand-in tree of 210 to 450 ps at SS, so every
figure is an estimate)::

    make top-route-global TOP_THREADS=3 PLACED_agu_lane=<lane_route_d 3_place.odb> \
      PLACED_agu_merge=<58.32 um merge 3_place.odb> VIEWS_agu_lane=<lane final views>

First try
---------

The first version of the step counted a net's driver among its loads, so it
stopped after the first buffer of each port::

    Return port buffers: 2084 moved above their pins.

The rest of each chain stayed where the global placement had put it. On
``sp0_rsp_data[299]`` (pin at x = 283.1 um) the first buffer stood above the
pin, and the wire then ran through ``wire6391`` at x = 411.0 um and the input
buffer in the south-east corner (x = 497.8 um) back to the entry register
at x = 281.4 um. The tree read -164.2 ps on that port:

=================================== ================= =================
figure                              ``top_route_d``   first try
=================================== ================= =================
placed WNS at SS                    -248.5 ps         -213.0 ps
placed TNS at SS                    -2.391 ns         -0.978 ns
after tree, setup WNS at SS         -137.9 ps         -164.2 ps
after tree, setup TNS at SS         -5.863 ns         -5.324 ns
after tree, hold WNS at FF          -13.9 ps          -14.0 ps
hold buffers of the clock stage     2,797             2,779
cells / utilization after tree      29,786 / 16.11%   29,745 / 16.08%
clock stage time                    1,385 s           1,333 s
=================================== ================= =================

We stopped its global route stage during pin access, since the same
detours were still in the placement, and corrected the step to count loads
only::

    Return port buffers: 3737 moved above their pins.

The worst placed path of both tries is the queue's scan input strung
through ``rebuffer`` cells, ``u_descq/desc_data[15]`` to
``desc_data[27]/SI``, two flops 0.8 um apart in the queue fence. It was not
traced.

Corrected step
--------------

With every buffer of the chain above its pin, the return ports leave the
worst lists, at placement and after the tree:

=================================== ================= ================= =================
figure                              ``top_route_c``   ``top_route_d``   this run
=================================== ================= ================= =================
placed WNS at SS                    -87.4 ps          -248.5 ps         -176.9 ps
placed TNS at SS                    -0.147 ns         -2.391 ns         -0.463 ns
worst placed return port                              -100.5 ps         -0.4 ps
after tree, setup WNS at SS         -172.3 ps         -137.9 ps         -28.4 ps
after tree, setup TNS at SS         -12.686 ns        -5.863 ns         -0.176 ns
after tree, hold WNS at FF          -16.1 ps          -13.9 ps          -19.9 ps
hold buffers of the clock stage     3,589             2,797             590
cells / utilization after tree      28,277 / 14.29%   29,786 / 16.11%   30,135 / 16.26%
clock stage time                    1,286 s           1,385 s           1,217 s
=================================== ================= ================= =================

Hold repair started the clock stage from -94.2 ps (TNS -59.3 ns on 3,195
endpoints) and left -19.9 ps and -0.172 ns. The worst hold end is lane 3's
``te_ld_ready`` feedthrough, as in the earlier runs. The worst setup paths
after the tree are:

* the queue's scan inputs strung through ``rebuffer`` cells
  (``u_descq/desc_data[2]`` to ``desc_data[1]/SI``, -28.4 ps);
* ``u_descq/desc_valid[3]`` to lane 3 (-25.6 ps). Its register stands in the
  queue fence at the west end, and one BUFx24 drives 76.7 fF across the die
  to the lane's pin (399 ps of wire);
* the tensor engines' ``te*_ld_ready`` feedthroughs (-25.3 ps) and
  ``sp3_req_credit`` into the merge partition (-22.9 ps).

.. image:: top_route_e.png

The top after the clock tree of this run: the four return fences along the
band's top edge under the lanes, and the queue and AHB-Lite fences beside
the queue memory at the band's west end.

Global route
------------

The stage's pin access took about 9 minutes, and its route left no
overflow after 17 rip-up rounds in 16 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1086175        296331           27.28%             0 /  0 /  0
    M4             1003623        433401           43.18%             0 /  0 /  0
    M6              741591        289563           39.05%             0 /  0 /  0
    M7             3099157        288753            9.32%             0 /  0 /  0
    Total          8299412       1939001           23.36%             0 /  0 /  0

    [INFO GRT-0018] Total wirelength: 1199975 um
    [INFO GRT-0303] Global routing runtime = 00:16:05

The demand is 7% above ``top_route_c``'s (1,813,184 after 13 rounds), for
the return wires that now run from the ports' columns to the fences and the
clock wires held to M4 and above.

On the route's parasitics, before repair, the stage read -528.9 ps on 286
endpoints (their summed slack -9.70 ns), the worst ``u_lane3/err_clear``.
Like ``desc_valid[3]`` after the tree, it leaves a register at the band's
west end for lane 3 at the east end, about 400 um away. Design repair found
415 slew violations and added 424 buffers, and setup repair left -425.1 ps
on 50 endpoints (-2.24 ns). Before each repair the top's wrapper prepared
the rows and fences, for example ahead of hold repair::

    Groups: 17 added cells joined a fence.
    Legalisation: 0 added cells joined a fence, 5 cells put on a row.
    [INFO RSZ-0046] Found 1654 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -47.330 | -2669.961 | u_reset/cdc_rst_c_n$_DFF_P_/SI

=================================== ================= =================
on global-route parasitics          ``top_route_c``   this run
=================================== ================= =================
overflow, rounds                    0, 13             0, 17
setup WNS before repair             -280.1 ps         -528.9 ps
setup WNS after setup repair        -250.5 ps         -425.1 ps
endpoints failing after repair      46                50
hold WNS before hold repair         -103.5 ps         -47.3 ps
hold endpoints, summed slack        2,638, -25.66 ns  1,654, -2.67 ns
=================================== ================= =================

The clock wires on M4 and up halved the hold step from the tree to the
route. The setup left is on the long single-lane links from the west end.

The stage was still in its hold repair at the time limit of this work, and
we stopped it there, so no ``5_1_route_global`` database exists yet. In
``top_route_c`` the hold repair's own legalisation, where DPL-0036 struck,
came about 35 minutes into that repair, so the fix for it is still untested
in the stage.

Not run
-------

* The end of the global route stage (setup and hold repair on the route's
  parasitics, incremental route, legalisation, report and database).
* The detailed route and the final stage, which could not end in the time
  left.
* Sign-off.
* The top on the merge partition's 78.84 um strip, which that partition's
  own flow is moving to. It will change the die to 514.08 by 284.58 um
  (outline 1.806 against the lower bound of 1.8), and the top needs a new
  floorplan once that strip has a placed database.

Open
----

* Long single-lane links from the band's west end to lane 3
  (``desc_valid[3]``, ``err_clear``): their registers stand in the queue
  fence, about 400 um from the lane.
* The queue's scan inputs behind ``rebuffer`` chains.
* The tensor engines' ``te*_ld_ready`` feedthroughs, -25.3 ps setup and
  -19.9 ps hold after the tree, rest on the lane's own margins.
