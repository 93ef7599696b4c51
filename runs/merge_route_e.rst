Merge partition routed in detail
================================

The merge partition's detailed route ran on the global route of
``merge_route_d`` (commit 03a89f8), with the machine's memory mostly to
itself and a 32 GB swap file added as a guard, since its first try had been
killed for memory::

    make route-agu_merge THREADS=4 ROUTE_THREADS=8

Memory grew by about 10 GB for each tenth of the first pass and settled at
33 to 34 GB (peak 34,253 MB). The route took 15,240 s, and its markers
after each of its 20 passes were::

    56799 20380 20065 4397 2122 1105 741 519 426 322 100 38 33 26 26 26 5 5 5 5 5

The first passes ran about 47 minutes each, against 21 minutes for the
lane's first pass at the same thread count, and the markers fell fast only
from the fourth pass on. After pass 1 most were end-of-line keep-out faults
(3,705 on M2, 3,250 on M4) and shorts (1,592 on M2, 1,140 on M4), which
fits a global route held to a layer adjustment of 0.10 on M4 and M6. The
route ends with 1,252,380 um of wire, 1,176,791 vias, no antenna violation
and 5 markers:

=============  =====  ====================================  ==================
type           layer  nets                                  at (um)
=============  =====  ====================================  ==================
short          M2     net1285, u_in/_4254_                  303.30, 72.04
short          M2     u_in/_4091_, u_in/_4097_              304.20, 70.85
short          M3     VDD, u_in/net8651                     303.93, 72.07
short          M4     net1321, VDD                          303.92, 72.10
metal spacing  M3     VDD, clknet_0_clk_root                239.22, 40.21
=============  =====  ====================================  ==================

Four of them lie within 1.5 um of each other at x = 304 um, near the top
edge beside a supply via stack, and the M3 short is 3 nm wide, as in the
lane (``runs/lane_route_f.rst``).

Final stage without the routed repair
-------------------------------------

The routed repair re-routes the whole partition and would need another
three to four hours at this size, so for this first pass the final stage
took the detailed route's database directly::

    make views-agu_merge FINAL_SOURCE_agu_merge=5_2_route THREADS=4 ROUTE_THREADS=8

The final stage took 783 s and reads, on its own extraction at SS::

    setup_wns_ps -300.3
    setup_tns_ns -140.185
    hold_wns_ps -6.6

Its worst path runs from ``u_in/check_addr[99]`` through a buffer tree that
takes the address to the 64 tag compares of ``u_check`` (151, 98 and 122
ps of wire and load on three of its stages), then the 26-bit compare, the
hit OR and the hold logic into ``fresh_waiting[1]``: about 450 ps of
fan-out and wire and 400 ps of logic in a 943 ps period. The global route
had read -184.2 ps after its repair. The views followed (GDS, LEF, SDC,
SS, TT and FF each in a session of its own).
``make scan-shift LEVEL=agu_merge`` shifted all eight chains (12,258 flops,
PASS, 471 s), and ``make utilization LEVEL=agu_merge`` gave FAIL at 35.13%.

Sign-off
--------

``signoff run signoff/agu_merge.toml -j 6 --record`` ran beside the lane's
supply marker repair and a CI run and took 6,579 s, most of it in the
routing check::

  SIGNOFF FAIL agu_merge-base (not signed off): 23 passed; failed: routing,
  lvs, clocks, electrical; open: slack

==============  ======================================================
check           result
==============  ======================================================
routing         FAIL: the detailed route's 5 markers (4 shorts on M2,
                M3 and M4 at x 304 um, one M3 spacing fault of VDD to
                ``clknet_0_clk_root``)
lvs             FAIL: 3 shorts, VDD to net1321 and u_in/net8651,
                u_in/_4091_ to u_in/_4097_, net1285 to u_in/_4254_
electrical      FAIL: slew 2,662 pins over at SS, 789 at TT, 835 at
                FF, worst _202_/B 624.7 ps
clocks          FAIL: ``u_in/req_ready[3]`` 101.5 ps after the mean
                arrival at SS (limit 47.15 ps); clock slew 65.9 ps at
                TT on 4 pins (limit 60 ps)
slack           OPEN: setup -300.3 ps at SS (1,927 endpoints, -140.4 ns),
                -30.1 ps at TT; outputs -83.3 ps at SS; hold -6.6 ps
                at FF (3 endpoints)
ir              PASS: VDD 0.75%, VSS 0.74% at u_pending/u_byte_valid
drc             PASS
others          PASS: lock, size, structure, design, crossings, equiv,
                placement, bench, coverage, grid, macros, rtl, power,
                parasitics, corners, gatesim, mutants, exceptions,
                constrained, sdc, goals
==============  ======================================================

The lvs and electrical rows were added to ``signoff/pending`` while the
run was going, so it lists them as failed; routing and clocks now have
rows as well. Most slew misses sit on the check's address fan-out, which
the detailed route stretched and no repair met after it, since the routed
repair was left out. The routed repair, which also takes the marked nets
up and fixes late clock leaves, is the next stage for this database.

.. image:: merge_route_e.png
