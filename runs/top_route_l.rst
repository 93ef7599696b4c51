Top on early partition views: far registers in the clock stage
==============================================================

This session began on a new machine with an empty build folder, so every
level was built again from synthesis at the candidate RTL (eb7809b). The
partitions' detailed routes take two to four hours, so the top was taken
through its clock tree and global route on early views of the partitions
(``make top-early-views``, ebfd859): each partition's LEF and one-corner
SS and FF models written from its clock-tree database, with the tree
propagated on wires estimated from the placement (``CLOCK_TREE=1`` in
``flow/abstract/timing.tcl``). Such a run previews the top only; its
clock stage's stamp holds the views' content, so the final views take the
top through its tree again.

Commands: ``make top-place TOP_THREADS=4``, then ``make top-early-views
TOP_THREADS=4`` and ``make top-route-global TOP_THREADS=4
PARTITION_VIEWS=build/agu_top/early_views``.

Placement
---------

On the placed abstracts of this session's lane and merge partition
(``build/abstract``) the top places at -10.7 ps (TNS -0.022 ns), 31,900
cells and 14.83%, against -74.3 ps, 33,017 cells and 15.81% in
``top_route_k`` on the same floorplan (trial c of ``top_route_j``) with the
previous session's abstracts. ``top_place_l.png`` is the placed top.

Clock stage
-----------

The top's worst path after the tree in ``top_route_k`` was a reset copy,
``u_reset/lane_rst_n[3]`` into ``u_lane3/rst_n``, whose clock leaf reached
it through two wire buffers with 226 ps of slew. The reset copies stand
beside each lane's reset pin on the band's north edge (``lane_rst_n[3]``
at x = 471.1 um, y = 128.2 um, against the pin at 471.2, 130.1 um), far
from the other registers of the top's register tree.

First try (6de5db5): ``reattach_far_sinks`` moved 20 registers to a
nearer leaf, among them 12 of the descriptor queue from 90 to 98 um to 1
to 7 um. It also moved ``lane_rst_n[2]`` and ``lane_rst_n[3]`` off their
net behind the wire buffers (200.0 and 326.6 um) to
``clknet_leaf_11_clk_root_regs`` at 123.2 and 249.8 um, and removed the
wire buffers. Without them the reset copy's clock pin saw 471.3 ps of slew
and arrived at 939.3 ps, and the tree read -109.0 ps (TNS -2.002 ns, hold
-29.8 ps, 1,676 s), worst that path. The reattachment was then limited to
leaves within 80 um (9bfa124).

Second try (9bfa124): the same 20 registers moved, minus the two reset
copies, and one wire buffer was removed. The top has no clock gate feed
near the reset copies for ``tap_lone_registers``, which runs only at
levels with ``clock_fixes`` in the clock stage. The stage took 1,569 s:

================ ========= ========= ========= ========= =======
stage            WNS ps    TNS ns    hold ps   cells     util.
================ ========= ========= ========= ========= =======
3_place          -10.7     -0.022    0.0       31,900    14.83%
4_cts            -68.8     -1.968    -29.9     29,804    15.83%
================ ========= ========= ========= ========= =======

The worst setup path is still the reset copy into ``u_lane3/rst_n``
(-68.8 ps against -119.5 ps in ``top_route_k``), then scratchpad 0's
response tags into the crossbar's request registers (-60.8 ps). The lane's
view gives ``rst_n`` a setup arc of 356.3 ps at SS, while the reset copy is
clocked with the top's registers at their balanced mean; the path needs an
earlier clock for the copies (a tap from higher in the register tree with
its own buffers), not a shorter wire.

Hold: 3,861 endpoints missed hold before repair, and repair inserted only
10 buffers (``RSZ-0064``), leaving -29.9 ps at FF on the input port
``te3_ld_ready`` into ``u_lane3``. That net runs from the top's port
straight into the lane and is held ``dont_touch`` as a feedthrough
(``flow/agu_top/clock.tcl``). In the early view the lane's hold arc on
``te_ld_ready`` is 187.7 ps at FF, because it carries the lane's clock
tree, against -38.2 ps in the placed abstract with ideal clocks.

Third try: early clocks for the reset copies
--------------------------------------------

``tap_early_registers`` (``flow/lib/clock_taps.tcl``, called from the
clock stage where a level's ``clock.tcl`` sets ``early_clock_patterns``)
clocks each reset copy 20 ps ahead of the registers' mean at SS, from the
net of its tree whose arrival with the buffers that the distance needs
comes nearest below that target, through buffers at most 80 um apart. On
the second try's clock-tree database (a session of its own, wires estimated
from the placement) the five reset pins went from setup slack of -93.0 to
24.0 ps to 48.7 to 122.5 ps, with hold of -14.1 to 33.0 ps at FF before
hold repair; a lead of 120 ps gave hold of -33.4 to -74.4 ps, so 20 ps was
set in ``flow/agu_top/clock.tcl``. In the stage (1,825 s):

::

  Early clocks: 5 registers, register mean 710.4 ps at SS, target 690.4 ps.
  u_reset/lane_rst_n\[3\]$_DFF_P_: clock from clknet_1_1_0_clk_root, 3 buffers,
    arrival 757.2 ps (was 895.7 ps on net7070) against the target 690.4 ps at SS.
  5 registers clocked early with 9 buffers (clk_early).

================ ========= ========= ========= ========= =======
stage            WNS ps    TNS ns    hold ps   cells     util.
================ ========= ========= ========= ========= =======
4_cts            -49.2     -1.838    -41.7     29,825    15.84%
================ ========= ========= ========= ========= =======

No reset pin is among the worst paths now. The worst setup path is lane 3's
status output into the descriptor queue at the west end
(``u_lane3`` into ``u_descq/lane_status[22]``, -49.2 ps). The worst hold
path is new: ``u_reset/lane_rst_n[0]`` is also a scan hop into
``u_descq/desc_data[45]/SI``, and with its earlier clock (364.7 ps at FF
against 461.3 ps at the capturing register) it misses hold by 41.7 ps.
Hold repair found 3,873 endpoints, inserted 43 buffers and stopped with
``RSZ-0064``, leaving that hop. The next run needs the hop held (a delay
on the scan input, or the early clock's target set from the copy's own
hold paths).

Global route: stopped
---------------------

The stage's global route (``flow/agu_top/global_route.tcl``) had not
removed its overflow after 25 extra rounds (about 60 minutes, against
1,368 s for the whole stage in ``top_route_k`` on the same floorplan), and
was stopped by hand, because the machine's memory was then full (the
lane's routed repair and the merge partition's detailed route held 46 GB
with 5 GB in swap). The log prints no overflow figure a round, so the
trend is unknown. The placement differs from ``top_route_k``'s (31,900
cells against 33,017, on this session's placed abstracts); the early
views' LEFs obstruct the same layers (M1 to M6) as the placed abstracts'.

The five-round probe of ``top_route_j`` on this placement
(``flow/agu_top/review_route.tcl`` with ``ADJUSTMENT=0.10
ROUTE_ITERATIONS=5`` on ``3_place.odb`` and the placed abstracts, 2
threads) leaves 6,431 overflow (M4 3,789, M6 2,423, M2 217) with 71
congested tiles at the band's west end, 2 in the band and 220 over the
lanes, against 4,442 and no west-end tile for trial c's placement in
``top_route_j``. The same floorplan placed with this session's abstracts
(the merge partition's at the candidate RTL) congests the west end again,
so that floorplan leaves too little margin there; the next top run starts
from the west end's fences, judged by this probe before its tree.

Open
----

* The top's next run, on the partitions' final views: tree, a global route
  that ends, detailed route, routed repair, final, GDS and ``signoff run
  signoff/agu_top.toml``.
* The scan hop from the early-clocked reset copy ``u_reset/lane_rst_n[0]``
  into ``u_descq/desc_data[45]`` (-41.7 ps of hold at FF after hold
  repair).
* Feedthrough inputs into the partitions (``te3_ld_ready`` into
  ``u_lane3``, -29.9 ps at FF in the second try) rest on the partitions'
  input hold margins, which the early views read with the partitions'
  trees.
