Lane rebuild with the grid fix and the routed repair's estimated wires
======================================================================

This session began on a new machine with an empty build folder. The lane
was built again from synthesis with ``make THREADS=4 ROUTE_THREADS=8
route-global-agu_lane`` and then ``make THREADS=4 ROUTE_THREADS=8
views-agu_lane``, at the RTL of ``lane_route_f`` (the candidate RTL of
eb7809b), and for the first time with:

* the power grid's fix for the VSS rail under the staging memory's halo
  (``flow/lib/pdn.tcl``, f832b0c), whose drop of 2.47% against 1% stands
  in ``agu_lane:ir``;
* the clock stage's far-register steps (6de5db5, 9bfa124), which found
  nothing to do in the lane: its farthest ungated register stands 46.7 um
  from its leaf's driver, against the limit of 80 um;
* the routed repair's estimated wires (6de5db5, ec95cf6): every net whose
  pins the repair changes loses its extracted parasitics, and is now timed
  on an estimated pi model and Elmore delays (``annotate_new_nets`` in
  ``flow/lib/clock_fixes.tcl``) before the next repair step reads it, and
  ``repair_design`` runs a second time on those estimates. In
  ``lane_route_f`` the repair had fixed hold against a staging memory clock
  that arrived through an unextracted leaf copy, and sign-off then read
  -13.7 ps of hold at FF there (``agu_lane:slack``) and 30 slew misses
  (``agu_lane:electrical``).

Stage figures
-------------

From the run's ``*.summary`` files and ``runtimes.txt``:

=================== ========= ========= ========= ========= ======= =======
stage               WNS ps    TNS ns    hold ps   cells     util.   time
=================== ========= ========= ========= ========= ======= =======
3_place             0.0       0.000     -9.1      51,033    49.02%  786 s
4_cts               -65.7     -2.328    0.0       57,803    53.74%  520 s
5_1_route_global    -16.8     -0.065    -2.7      59,665    54.69%  1,615 s
=================== ========= ========= ========= ========= ======= =======

Placement and tree repeat ``lane_route_f`` exactly. The global route reads
-16.8 ps (``rsp_valid`` into the enable of a staging clock gate's copy,
``u_staging/g_buffer[3].u_gate.u_icg_clone8``) against -5.4 ps, on the
changed grid.

Detailed route
--------------

Markers after each pass (``DRT-0199`` in ``detail_route.log``), at 8
threads, beside the merge partition's global route and the top's clock
stage (load about 13 on 15 cores)::

  29516 7329 6620 1194 650 362 279 274 252 232 162 73 42 25 25 25 9

Peak memory about 20 GB.

It ended after pass 20 in 8,274 s with 3 markers, in the same place as in
``lane_route_f``: two M3 faults against the VSS and VDD stripes at x =
93.2 to 93.3 um, y = 147.1 to 148.0 um, and one M3 short between two
signal nets at (91.19, 148.12) um.

Routed repair
-------------

``make views-agu_lane`` went on with extraction (61 s) and the routed
repair (4,491 s, at 4 threads for repair and 8 for its route), beside the
merge partition's detailed route, with the machine's memory full (up to
16 GB in swap). From ``route_eco.log``:

* On the extracted wires: setup -39.5 ps, hold 2.8 ps.
* Clock repairs: no lone register; 2 leaves split at 70 ps; one delay
  buffer ahead of the ungated registers (means 300.7 and 319.4 ps, then
  318.0 and 319.4 ps). After each step the changed nets were timed on
  estimated wires (6 and 2 nets after the split, 619 signal nets after
  hold repair).
* ``repair_design``: 17 buffers on 11 nets in its first pass; its second
  pass, on the estimated wires of the nets that the first one changed,
  found nothing more.
* Setup repair by sizing: -29.5 ps on 20 endpoints; 20 staging clock
  gates delayed; hold repair on 269 endpoints with 15 buffers to its 10 ps
  margin (worst ``u_staging/u_stage_mem0.u_mem/wd_in[251]``); setup repair
  again: -14.0 ps on 5 endpoints, all into the enables of staging clock
  gate copies (``u_staging/g_buffer[3].u_gate.u_icg_clone8``).
* 744 instances new, resized or moved; 979 nets routed again. Markers per
  pass::

    5682 655 409 38 12 12 6 6 1 1 1 1 1 1 1 1 1 1 ...

  ending with one M3 short of ``net1064`` to VDD at (93.33, 147.13) um, the
  supply marker that the next stage (5_4) takes up.

Supply marker repair, final stage and views
-------------------------------------------

The supply marker repair (stage 5_4, 4,455 s) covered the VDD shape under
``net1064``'s marker, routed that net again and removed the 2
obstructions. Its route's markers per pass::

  18 22 22 16 16 7 7 6 6 4 4 2 2 2 2 2 2 2 2 2

The 2 left (``5_4_route_drc.rpt``) are M3 spacing faults of ``net14562``
against the stage's own obstructions at x = 93.48 um, y = 147.1 um, which
are gone from the saved database, as in ``lane_route_f``.

The final stage (fill and extraction, 370 s) reads -32.3 ps at SS (TNS
-1.105 ns), worst ``rsp_valid`` into the staging clock gate copies
``u_staging/g_buffer[2].u_gate.u_icg_clone4_split`` and
``g_buffer[3].u_gate.u_icg_clone4`` (-28.8 to -32.3 ps), then
``u_staging/line_bypass`` into ``u_load_rotate/first_data[70]`` (-28.5
ps); hold -7.7 ps. These are the flow's figures; sign-off's follow below.
GDS, LEF and the SS, TT and FF views (one corner a session) were written
by ``make views-agu_lane``.

The project's own checks on the final database:

* ``make utilization LEVEL=agu_lane``: FAIL, 54.90% against 48% (46 to
  50), against 54.69% in ``lane_route_f``.
* ``make vt-share LEVEL=agu_lane``: PASS, SLVT 22.65% of 57,995 cells.
* ``make scan-shift LEVEL=agu_lane``: PASS, 8 chains, 8,874 flops
  (162 s).

Sign-off
--------

``signoff run signoff/agu_lane.toml -j 4 --record`` on the final database,
about 45 minutes beside the merge partition's detailed route:
``SIGNOFF FAIL agu_lane-base (not signed off): 25 passed; failed: ir;
open: slack, electrical``. The one failure is the pending row itself:
``ir`` now passes (static drop 0.39% on VDD and 0.38% on VSS, against
2.47% on VSS in ``lane_route_f``), so the grid fix closes ``agu_lane:ir``,
and the row was removed. DRC, LVS, routing, clocks, equivalence and the
rest pass. Open:

* slack: setup -33.1 ps at SS on 111 endpoints (TNS -1.138 ns), worst
  ``rsp_valid`` into staging clock gate copies made by the routed repair's
  leaf split; hold -7.7 ps at FF on 12 endpoints (staging memory data
  inputs), against -24.1 ps on 27 and -13.7 ps on 36 in ``lane_route_f``.
  Hold improved with the estimated wires; setup into the gate copies got
  worse.
* electrical: 26, 28 and 31 pins over the 320 ps slew limit at SS, TT and
  FF (worst ``u_staging/place7700/A``, 353.0 ps at SS), against 30, 30 and
  32.

The figures went to ``runs/signoff.csv`` (``--record``).
