Merge placement after the timing and area pass
==============================================

The second run of ``agu_merge`` through ``make place-agu_merge THREADS=4``,
on the merge RTL of ``90a581d``: the drain choice now takes three registered
steps and is granted beside the pending entries, so no grant feeds the choice
of the same cycle; a write is admitted only while a pending entry is free;
payload registers lost their reset. Setup repair is back on, capped at 400
iterations (``flow/agu_merge/setup.tcl``). Outline, pins and grid are those of
the first run.

Results
-------

================================ =============== ===============
figure                           first run       this run
================================ =============== ===============
cells after synthesis            60,031          51,402
flops                            10,314          10,463
SLVT share after synthesis       21.4%           28.2%
cells, placed                    82,297          71,897
cell area, placed (um2)          11,227          10,615
utilization                      58.1%           54.9%
WNS at SS, placed (func mode)    -1,447 ps       -508.0 ps
TNS at SS, placed                -2,993 ns       -1,218 ns
hold WNS at FF, ideal clocks     0.0 ps          -1.5 ps
================================ =============== ===============

Repair stopped at its cap::

   [INFO RSZ-0040] Inserted 275 buffers.
   [INFO RSZ-0051] Resized 4313 instances: 982 up, 0 up match, 0 down, 3331 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst endpoints in the func mode (``SIGNOFF_MODE=func``, same database)::

   u_check/slot_held[5]/D       -508.0
   u_check/slot_held[3]/D       -346.3
   u_pending/pipe_merge_q/D     -331.9
   u_pending/entry_newest[17]/D -312.4

Diagnosis
---------

The worst path is the same-line check of an admitted write, in one cycle::

   u_in/in_addr[72] QN                      71.7
   address broadcast to 64 comparators     224.0   (three buffers)
   XNOR and AND tree of the tag compare    166.9
   match fan-out                           126.6
   AO32 and OR4 reduction to a hit         163.9
   wire across the strip to slot_held      446.5   (411.4 on one BUFx6f)
   arrival 1387.5, required 879.5, slack -508.0

About 450 ps of it is wire, because the check's hit logic and the
``slot_held`` registers it loads were placed over 200 um apart along the
479 um strip. The logic alone is about 900 ps, so a compact placement would
not close it either.

Planned RTL change
------------------

Apply an admitted write to the pending entries one cycle later, and let the
same-line check of the next cycle see that write through a single-entry
bypass, so that the tag compare and the entry update fall in different
cycles. The smaller steps named by the same runs are to precompute the
presented drain group's credit and waiting-read flags a cycle ahead and to
register the presented tag. The ordering rules of ``doc/ordering.rst`` must
then be checked again in ``model/murphi/merge_pipe.m``.

Not checked
-----------

* Hold after the clock tree, and routing (the first merge RTL needed 110%
  of the routing capacity, ``runs/dr8_merge_route.rst``).
* Utilization is 54.9% against 48%; the strip keeps the first run's length
  until the RTL above is settled (``runs/dr9_merge_utilization.rst``).

.. image:: merge_place_b.png
