Layout ECO on early routed databases
====================================

The first runs of the layout ECO stage (``make eco-layout-LEVEL THREADS=4
ECO_SOURCE_DB=...``, ``flow/eco``, commit ``0ccc63e``) on copies of the
base revision's databases in ``build/eco/LEVEL/source``. The stage's default
source, ``5_5_timing_eco``, did not exist yet for either partition, so the
lane ran on its detailed route and its global route, and the merge partition
on its detailed route, its global route and its clock tree.

Finding the lane's objects
--------------------------

Synthesis keeps no name for ``match[line]``. The script takes the net of
``u_coalesce`` with the smallest fan-in over the line's 26 tag bits and its
``line_valid``, and case analysis gives the polarity::

   Line 0: match on u_coalesce/_1024_ from u_coalesce/_1518_, inverted, 81 leaves.

A first try of the polarity with ``sta::find_logic_constants`` after
``set_case_analysis`` read X everywhere. ``sta::pin_sim_logic_value`` alone
reads the propagated value.

Placement of the bank-group cells
---------------------------------

On the merge partition's clock tree the XNOR2 cells first stood at the
centroid of their group loads. Their stubs on the address nets slowed the
tag compares: ``u_in/_7724_`` (INVx1) reached 569.5 ps of slew, and setup
fell from -183.5 to -293.0 ps on ``u_in/in_addr[80]`` to the pipeline's clock
gates. Placed by the drivers of the address bits instead, the same run kept
-183.5 ps.

Repair of the new nets
----------------------

Behind the XNOR2x1 of ``u_bank_select`` the copied group tree missed setup
by 38.2 ps on the merge partition's global route::

     8   31.0  321.3  141.6 1018.6 ^ u_check/u_bank_select/_5_/Y (XNOR2x1_ASAP7_75t_SL)

Placement estimates showed no miss there, so the stage now routes the new
nets globally and repairs them on that estimate. Four tries decided how:

* ``repair_design`` stopped with EST-0104 (inconsistent parasitics state)
  after the session's own edits. An estimate on placement ahead of the one
  on the global route clears it.
* With the base's cells held dont_touch as well as its nets, the setup
  repair failed on a buffer ahead of a held register (RSZ-3006).
* With only the nets held, the repair's last gasp swapped the threshold of
  198 cells of the base, which then overlapped their LOCKED neighbours
  (DPL-0033). The setup repair now only buffers (``-sequence buffer,split``
  and no last gasp).
* Nets that the ECO loads are left free, because ``u_in/_7921_`` (INVx1)
  reached 319 ps of slew once it also fed an XNOR2. Their drivers may be
  resized and then move in legalization.

============================== ======================== ========================
merge, ``5_1_route_global``    before the repair step   after
============================== ======================== ========================
cells added                    40                       59
worst setup through new cells  -38.2 ps                 +48.6 ps
setup TNS of the partition     -1.675 ns                -1.133 ns (as the base)
============================== ======================== ========================

Results
-------

The lane's detailed route started from 490 markers after its first pass and
ended clean::

   [INFO DRT-0199]   Number of violations = 490.
   [INFO DRT-0199]   Number of violations = 116.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

With fill and extraction in the final stage, on the lane's detailed route:

================= ============ ============ ========== ==================
lane              setup WNS    setup TNS    hold WNS   cells added/moved
================= ============ ============ ========== ==================
base              -42.4 ps     -1.504 ns    +1.3 ps
ECO               -42.3 ps     -1.363 ns    +1.3 ps    90 / 0
================= ============ ============ ========== ==================

``signoff run signoff/agu_lane.toml --only equiv -D rev=eco -D
build=build/eco`` passed (6 of 6 items) on the lane's routed ECO, and
``scripts/scan_shift.sh`` passed its 8 chains of 8,894 flops.

On the merge partition's detailed route the stage added 54 cells (14 of
them buffers of ``repair_design`` on 8 new nets) and resized two address
drivers, 56 against the limit. Its detailed route worked through the strip
far more slowly::

   [INFO DRT-0199]   Number of violations = 3250.
       Completing 50% with 2534 violations.

The first pass took 29 minutes at four threads and 33 GB, and the second
had not ended after 30 more. The run was stopped with its session and saved
no database, so the merge partition's ECO has no routed result or timing
after the route yet.

Not run
-------

* The stage on ``5_5_timing_eco``, its default source, for either partition.
* The merge partition's final stage, and every sign-off check but ``equiv``
  on either ECO database.
