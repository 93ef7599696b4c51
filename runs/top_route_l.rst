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
