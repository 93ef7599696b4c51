Merge with its scratchpad data pins spread
==========================================

``merge_route_c`` left 1,689 overflow after the flow's global route and
did not say where. We rebuilt its database through the clock tree on a new
machine (commit b6f2c51, ``make cts-agu_merge THREADS=4``; -109.1 ps after
the tree, as before) and routed it globally in a copy, at the flow's layer
adjustments and 100 rounds, with the congestion report written::

    LEVEL=agu_merge DB=build/agu_merge/4_cts.odb ROUTE_ITERATIONS=100 ADJUSTMENT=0.25 \
      LAYER_ADJUSTMENTS="M4 0.10 M6 0.10" openroad flow/agu_top/review_route.tcl

It ended like the flow's route, after 1 h 18 min with GRT-0230 and 1,627
overflow (M2 169, M3 469, M4 253, M5 609, M6 127).

Where the overflow lay
----------------------

All 688 congested tiles of that report lie at x = 52 to 80 um and y = 0 to
8 um, at the south edge between the mask register file (x = 50.5 to
58.9 um) and the start of the low byte half's data pins. The nets in them
are the ``sp*_req_data`` ports and their output buffers. The pin placer
had put 878 of the 1,024 low-half data pins into x = 60 to 80 um, and 917
of the high half's into x = 400 to 440 um, next to the memories that hold
the write data, although the pin plan gave each half 180 um.

Fix
---

As in the lane (``lane_route_f``), ``flow/agu_merge/setup.tcl`` now spreads
each half's data bus bit by bit over 120 um of the south edge, on M3 and
M5, from its memory's side: x = 60 to 180 um for bits 0 to 255 of the four
ports and x = 443.4 to 323.4 um for bits 256 to 511. That is 8.5 pins a um,
as in the lane. The four ports' copies of a bit stand side by side. The
masks keep their spans in the pin plan.

The first try left the data buses in the pin plan as well, and the pin
placer then failed on the clock pin::

    [WARNING PPL-0102] Pin clk is not placed in its constraint interval.
    [ERROR PPL-0107] Invalid pin placement.

The buses were taken out of the pin plan, and the floorplan then placed
every pin. On the floorplan database the data pins stand 170 or 171 in each
20 um from x = 60 to 180 um and from 320 to 440 um.

Results
-------

Run ``merge_route_d``: ``make route-global-agu_merge THREADS=4`` from
synthesis on this change. Figures from build/agu_merge/*.summary and
global_route.log:

=============================== ================= =================
figure                          ``merge_route_c`` this run
=============================== ================= =================
placed WNS at SS                -124.6 ps         -130.2 ps
placed hold WNS at FF           0.0 ps            -6.9 ps
setup WNS after the tree        -109.1 ps         -113.2 ps
setup TNS after the tree        -7.519 ns         -10.951 ns
cells after the tree            79,051            78,363
utilization after the tree      34.12%            34.17%
global route overflow           1,689 (ended)     0
global route rounds, time       76, about 40 min  4 min 47 s
total wire length               \                 1,373,334 um
=============================== ================= =================

The final congestion report::

    M2              871696        462910           53.10%             0 /  0 /  0
    M3             1183335        511722           43.24%             0 /  0 /  0
    M4             1028988        571057           55.50%             0 /  0 /  0
    M5              905573        202173           22.33%             0 /  0 /  0
    M6              790489        350197           44.30%             0 /  0 /  0
    Total          4780081       2098059           43.89%             0 /  0 /  0

DR8 asks for a global route with no overflow over the macros; the merge
now routes globally with none anywhere.

After the route, the stage's repairs on the global-route parasitics::

    5_1_route_global: setup WNS -184.2 ps, TNS -20.138 ns, hold WNS -16.0 ps

Setup repair went from -202.5 ps (1,091 endpoints) to -124.0 ps (228), and
hold repair added 1,274 buffers, but the summary after the last
legalisation and incremental route reads -184.2 ps and -16.0 ps hold, with
81,859 cells at 35.13%. The worst paths run from ``u_in/check_addr[99]``
into the check fence's ``u_check/fresh_waiting`` and ``slot_held``
registers and from ``u_pending/group_ok_q`` into ``level_pick_q``, the
compare and pick logic that already led after the tree. That is a logic
depth miss, not a wiring one. On the stage's database
``make utilization LEVEL=agu_merge DB=5_1_route_global`` prints::

    FAIL utilization agu_merge 35.13%, below 46% (target 48%, 46 to 50)

The stage took 4,621 s at 4 threads, most of
it in repair.

Detailed route
--------------

``make route-agu_merge THREADS=4 ROUTE_THREADS=4`` started from this
database beside the lane's routed ECO (8 threads, about 20 GB) and a CI
run. Twelve minutes into its first pass, at 20% of the die and 20.0 GB, the
kernel killed it for want of memory (anon-rss 23.0 GB), so the merge has
no detailed route yet. It needs the machine to itself or a run after the
lane's route.

Not run in this record: the detailed route to its end, GDS, views and
signoff of the merge.
