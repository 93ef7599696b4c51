Merge partition at the candidate RTL: far registers tapped in the clock stage
============================================================================

The merge partition was rebuilt from synthesis on a new machine at the RTL
freeze candidate (``rtl/`` as at eb7809b), with ``make THREADS=4
ROUTE_THREADS=8 route-global-agu_merge``. Synthesis, floorplan and
placement are those of ``merge_rtl_e`` and repeat its figures. What changed
is the clock stage (6de5db5, ec95cf6 and 9bfa124):

* ``reattach_far_sinks`` (``flow/lib/clock_fixes.tcl``) moves each ungated
  register more than 80 um from its leaf's driver, counted past the wire
  buffers of ``repair_clock_nets``, to the nearest leaf of the same root,
  but only where that leaf's driver stands within 80 um.
* ``tap_lone_registers`` (``flow/lib/clock_taps.tcl``) clocks each register
  that is still more than 80 um from its leaf from the nearest net that
  feeds a clock gate's clock pin, through buffers at most 80 um apart and
  then beside the register until it arrives within half a 15 ps step of
  the gated registers' mean at SS.

In ``merge_route_e`` and ``merge_rtl_e`` the lane 3 ready register
``u_in/req_ready[3]`` was clocked from a leaf 185 um away, 101.5 ps after
the mean arrival at SS against the 47.15 ps window, and it was the worst
path after the tree.

Clock stage
-----------

A first try of the stage, with the reattachment alone and no limit on the
new leaf's distance, moved ``u_in/req_ready[3]`` from a leaf 185.1 um away
to one 181.3 um away, and its clock pin read 476.2 ps with 193.9 ps of
slew against means of 397.4 (ungated) and 388.2 ps (gated). The tree read
-147.5 ps (TNS -1.307 ns) in 1,329 s. That run was stopped in its global
route, since the rule could also make a register worse (see
``runs/top_route_l.rst``), and the stage was run again with both steps:

::

  1 registers moved to a nearer clock leaf beyond 80.0 um; 0 wire buffers removed.
  u_in/req_ready\[3\]$_SDFF_PN0_: clock from clknet_leaf_172_clk_root (3.1 um to
    its nearest gate, 185.1 um to its old leaf), 2 buffers, arrival 393.1 ps
    against the gated mean 391.1 ps at SS.
  1 lone registers beyond 80.0 um tapped from clock gate feeds with 2 buffers (clk_tap).

The stage took 1,667 s and reads:

================ ========= ========= ========= ========= ======= ========
stage            WNS ps    TNS ns    hold ps   cells     util.   time
================ ========= ========= ========= ========= ======= ========
3_place          -34.3     -0.213    -7.0      64,163    29.91%  1,054 s
4_cts            -52.3     -1.744    0.0       75,758    33.83%  1,667 s
5_1_route_global -18.1     -0.100    -4.1      78,565    34.66%  4,581 s
================ ========= ========= ========= ========= ======= ========

against -174.5 ps (TNS -1.405 ns) after the tree in ``merge_rtl_e``. The
worst paths after the tree are the lane 2 request valid port into the
enables of its clock gate's copies (``lane2_req_valid`` into
``u_in/g_lane[2].u_gate.u_icg_clone63``, -52.3 ps at SS). Setup skew is
212.3 ps (a data memory's clock pin). 11 leaves were split at 55 ps of
slew, and 7 delay buffers bring the ungated registers from 290.8 ps to
396.4 ps against the gated mean of 389.9 ps.

Global route
------------

The global route left no overflow after 6 extra rounds. Its repairs, the
hold repair on 1,762 endpoints (-30.4 ps before) and the repair after the
last legalisation (``route_final_repair``, from -79.5 ps on 84 endpoints),
took most of the stage's 4,581 s. It ends at -18.1 ps (TNS -0.100 ns) with
hold -4.1 ps, against -140.3 ps (TNS -0.370 ns) and -0.5 ps in
``merge_rtl_e``. The worst paths are the tapped register's own outputs:
``u_in/req_ready[3]`` into the port ``lane3_req_ready`` (-18.1 ps) and
into ``scan_out[7]`` (-14.3 ps), then ``u_in/second_q[0]`` into
``u_pending/pipe_data_q[501]`` (-10.9 ps).

The detailed route (``make THREADS=4 ROUTE_THREADS=8 route-agu_merge``)
started at 06:11 beside the lane's routed repair and the top's global
route.
