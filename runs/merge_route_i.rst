Merge partition at the turns of reads and first-class drains
============================================================

The merge partition was built from synthesis at 0a36953 (the turns of
reads and first-class drains, the full flag copies and the quarter terms
of ``runs/merge_rtl_g.rst``) with the flow of ``merge_route_h``::

  make THREADS=8 ROUTE_THREADS=12 route-global-agu_merge

Three earlier starts at 429b660, 45e0eda and 32d68b5 were stopped after
placement or the tree, for the RTL changes that ``runs/merge_rtl_g.rst``
describes.

=================== ========= ========= ========= ========= ======= =======
stage               WNS ps    TNS ns    hold ps   cells     util.   time
=================== ========= ========= ========= ========= ======= =======
2_floorplan                                       61,215    28.23%  215 s
3_place             -71.6     -0.978    0.0       67,561    30.95%  1,127 s
4_cts               -65.1     -3.694    8.2       80,621    35.17%  1,826 s
5_1_route_global    -98.6     -5.053    5.1       84,565    36.42%  5,221 s
=================== ========= ========= ========= ========= ======= =======

The 3_place time is global placement, design repair and detailed
placement together. Against the layout of 109c4e7 (``merge_route_h``) the
tree stage reads -65.1 ps against -88.9 ps.

Placement
---------

The drain levels are no longer the worst paths. The worst six go from the
applied entry number (``u_pending/apply_free_q[2]``) into the next free
entry (``free_entry_q``, -71.6 ps), and then from the check's applied
target (``u_check/apply_target[45]``) into the drain levels (-56.8 ps and
less).

Clock tree
----------

The stage balanced the ungated registers with six delay buffers
(``clk_regs_delay``), which took their mean from 342.1 to 394.4 ps against
385.4 ps for the gated registers at SS on estimated wires. Its hold repair
found 3,441 endpoints and inserted 11,024 buffers, which leaves hold at
+8.2 ps. The worst 17 of the first 20 setup paths are the lane 2 link's
valid input into the clock gates of its input register (-65.1 ps), whose
enable arrives 500 ps into the cycle by the link's budget; in
``merge_route_h`` the global route's repair took that family off the top.

Global route
------------

The global route left no overflow (M2 52.6%, M3 47.0%, M4 54.1%, M6
40.8%). Its repair found 1,176 setup endpoints and 1,694 hold endpoints and
inserted 238 hold buffers in its first round, and ends at -98.6 ps (TNS
-5.053 ns) with hold at +5.1 ps. The worst paths now go from a read slot's
valid flag in the check (``u_check/slot_valid[1]``) to the arbitration
register of port 3 (``u_arb3/arb_addr_q``), from -98.6 ps down. That flag
is an ungated register, clocked at 432.1 ps through the six delay buffers
of the tree, against about 385 ps for the gated registers; the path then
crosses about 270 ps of wire to the east end and spends 165 ps in one
buffer of the slot grant's fan-out before the address select. On the lane
the delay of the ungated registers read 38 ps high on the routed wires,
and the timing repair on the routed wires took it back
(``runs/lane_route_i.rst``). Next comes the lane 3 link's valid input into
its clock gates.

The database is saved as ``build/agu_merge/5_1_route_global.odb``. Its
detailed route (``make THREADS=8 ROUTE_THREADS=12 route-agu_merge``, about
five hours and 36 GB at 12 threads in ``merge_route_h``), the routed
repairs, the views and the sign-off are next.

Detailed route, first start
---------------------------

The detailed route ran at 12 threads from that database and was stopped
with its session during pass 17, before it wrote a database. The markers
read from its log at the end of each pass it finished were:

====== =======
pass   markers
====== =======
0      61,327
1      25,003
4      3,989
8      1,168
11     252
16     102
====== =======

Its memory stood at about 37 GB. The build folder was lost with the
machine, so the partition was built again from synthesis with the same
command and thread counts (second start, below).

Second start
------------

Synthesis, placement and the tree repeated the first start exactly
(58,016 cells after synthesis, -71.6 ps placed, -65.1 ps and TNS -3.694
ns after the tree). The global route also repeated its congestion (M2
52.62%, M3 47.01%, M4 54.09%, M6 40.80%, no overflow) and its first
repair (1,176 setup and 1,694 hold endpoints, 238 hold buffers), but it
ended elsewhere: -277.5 ps (TNS -25.890 ns), hold +5.1 ps, 84,588 cells
and 36.44%, against -98.6 ps and 84,565 cells in the first start. The
repair's own figures were -50.0 ps after its first round and -72.9 ps
after its last, so the loss shows only in the report after the final
legalisation. The worst path is the one of the first start
(``u_check/slot_valid[1]`` into ``u_arb3/arb_addr_q``), and on it one
buffer of the slot grant's fan-out in ``u_arb3`` now reads 326.6 ps
(``load_slew10524``, a wire from ``wire10525`` that drives 62.9 fF). We
have not found what differs between the two starts: the inputs, the
thread counts and the first repair are the same, and the stage ran
beside other jobs this time. It took 3,620 s against 5,221 s.

Its detailed route was killed by the kernel for memory during pass 0
(31,958 markers at 70% of the pass, 28 GB), while the lane's routed
repair and a trial of the lane's layout ECO ran beside it, and was
started again alone.

The restarted detailed route ran alone at 12 threads and ended after its
20 passes with 26 markers, in 9,132 s at a peak of 36.0 GB:

====== =======
pass   markers
====== =======
0      60,424
1      24,010
3      6,040
5      1,689
10     260
15     62
20     26
====== =======

Extracted (``make THREADS=8 ROUTE_THREADS=12 build/agu_merge/5_2_route.spef``,
106 s) and timed in its own session at SS and FF with the flow's
constraints, the routed database reads -456.1 ps of setup (TNS -107.967
ns) and -3.9 ps of hold. The worst path is again ``u_check/slot_valid[1]``
into ``u_arb3/arb_addr_q[15]``, now with 389.8 ps into
``u_arb3/load_slew10524`` on the net of ``u_arb3/wire10525``, which has 15
loads in a box of 86.5 x 20.8 um and carries 74.2 fF, about three times
the capacitance that its half-perimeter would give. The slot grant's
fan-out is repaired on estimated wires and then routed the long way
through the strip, and the routed repair (``make route-eco-agu_merge``),
which would buffer it again on the routed wires, has not run.
