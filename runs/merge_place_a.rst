Merge placement, first run
==========================

The first run of ``agu_merge`` through detailed placement, with the merge
RTL of its first pipeline commit (``bed904e``).

Size
----

Synthesis gave 60,031 cells (10,314 flops, 8,140 um2, SLVT 21.4%), against
the plan's 18,000. By unit: ``u_pending`` 21,734, ``u_check`` 17,923,
``u_in`` 7,461 and about 3,060 in each ``u_arb``. The strip keeps the
planned height (core 47.52 um, one memory with a row above and below), so
its length follows from the area:

* cells after scan swap and repair, at the lane's growth of 14%: about
  9,300 um2
* core less macros at 48%: 19,300 um2, plus the three memories
  (3,346 um2), about 22,700 um2 of core
* at a core height of 47.52 um: 477 um, so a die of 479.358 x 49.68 um

That is more than twice the planned 225 um, which the top's floorplan
(lanes 0 and 3 beyond the strip's ends) cannot take as it stands.

Timing-driven global placement then added about 21,000 buffers, and the
placed database holds 82,297 cells (11,227 um2), so utilization came out
at 58.1%, above the 48 +/- 3 target.

Timing
------

Before timing repair the worst path at SS was -1445 ps, with over 5,000
failing endpoints::

   3708  -1445.0  port:clk -> u_pending
     72   -779.9  port:clk -> u_check
    107   -570.0  port:clk -> u_arb3
   338   -174.7  port:scan_en -> u_pending

``repair_timing`` worked through 800 iterations in 5 minutes and reached
-1185 ps with 13,127 violating endpoints, so it was stopped; the level's
setup now skips setup repair until the RTL changes. The placed database,
legalised without setup repair, reads::

   3_place: setup WNS -1447.1 ps, TNS -2992.881 ns, hold WNS 6.8 ps

Cause
-----

The worst path is one combinational loop through three units in a single
cycle, about 45 cells deep:

* ``u_pending/candidate_onehot_q`` selects a drain candidate through a
  64-way AND-OR tree (``_33763_`` to ``_33812_``),
* that candidate reaches ``u_arb3``, whose grant logic (``_3083_`` to
  ``_3143_``) combines it with the credit state,
* the grant comes back into ``u_pending``, where ``u_pick_first`` picks the
  next entry and the 64-way mux loads ``candidate_addr``.

About 500 ps of the 2,330 ps are wire buffers, because the placer put the
four arbiters at x = 120 um and ``u_pending`` at x = 349 um, 230 um apart
along the strip. The same grant also feeds ``u_check/slot_held``
(-780 ps). The RTL fix is to register the grant (or the candidate) so that
choosing a drain and loading the next candidate fall in different cycles.

The ``scan_en`` misses come from the layout mode only (see the lane's
second record).

.. image:: merge_place_a.png

Not checked
-----------

* Routing congestion: during global placement the routability estimate had
  42% of the tiles overflowed. The global route of the placed database was
  stopped after 5 minutes without a result.
* Hold after the clock tree.

Run time on 4 threads: synthesis 251 s, floorplan 132 s, global placement
545 s, repair_design 109 s, detailed placement 126 s.
