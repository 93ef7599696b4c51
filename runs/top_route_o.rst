Top at the repaired RTL: placement, tree and global route on early merge views
==============================================================================

The top was placed at the repaired RTL (3e54ec8 for the top's own
sources) on the floorplan of ``top_route_n`` (the crossing in its own strip
below the slave), with the placed abstracts of this build's lane
(``lane_route_h``) and merge partition (``merge_route_h``, 109c4e7). The
merge partition had no routed views yet, so its clock tree and global route
used a merge view written from its clock-tree database
(``top-early-views``) beside the lane's final views of ``lane_route_h``.
Such a run previews the top; the final merge views take it through its
tree again.

Commands::

  make top-place TOP_THREADS=4
  make THREADS=8 ROUTE_THREADS=8 TOP_THREADS=4 build/agu_top/early_views/agu_merge/agu_merge{.lef,_SS.lib,_FF.lib}
  make TOP_THREADS=4 top-route-global PARTITION_VIEWS=build/agu_top/mixed_views

``mixed_views`` links the lane's final views of ``lane_route_h`` (copied
before ``lane_route_i`` rewrote them) and the merge's early view.

================== ========= ========= ========= ========= ======= =======
stage              WNS ps    TNS ns    hold ps   cells     util.   time
================== ========= ========= ========= ========= ======= =======
3_place            -1.2      -0.003    0.0       32,538    15.40%
4_cts              -61.1     -3.470    -16.8     30,230    16.32%  1,641 s
5_1_route_global   -169.9    -1.139    -25.6     30,692    16.52%  1,666 s
================== ========= ========= ========= ========= ======= =======

The global route ends with no overflow on any layer (M2 26.4%, M4 41.1%,
M6 39.6% of their resources), which confirms the probe of ``top_route_n``
on the full route with the band's wiring.

.. image:: top_route_o.png

Worst paths
-----------

25 endpoints miss. The worst three are scratchpad return bits into the
crossbar's entry registers (``sp2_rsp_data[153]`` into
``u_xbar/entry[671]``, -169.9 ps), where the last of three wire buffers
(``wire6854`` at 197.5, 84.8 um) drives a single D pin at 186, 115 um
through 56.5 fF of estimated wire: 42 um apart, but routed about six times
as long, with 853 ps of slew at the pin. The rest are the engines' ready
and valid inputs into the lanes' input budgets (-50 to -60 ps) and more
return bits. The long return net was found on the global route's
estimate; we have not checked whether the detailed route keeps the detour.

Open
----

* The top's tree and route on the merge partition's final views, the
  routed repair, the final stage, GDS and sign-off.
* The detour of the return net into ``u_xbar/entry[671]`` and its slew.
