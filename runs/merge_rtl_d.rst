Hit OR in four parts
====================

Each lane's hit OR in ``merge_check`` is now formed in four parts, one for
each address copy's 16 entries (``copy_hit``, marked keep), and the four
parts are joined after. ``in_valid`` is applied after that join and after
the newest-hit encode, where it gated each of the 64 compares of its lane
before. The marks and the write hits take the hits without ``in_valid``,
because a slot load and ``write_oldest`` both need it. The encode of an
empty vector gives index 0, so ``newest_index`` is the same as before in
every cycle. The ports are unchanged cycle for cycle.

The change was aimed at ``merge_rtl_c``, whose global route read -212.5 ps
with the worst path in the hit OR that spans the whole fence, and whose
third worst endpoint ran from ``u_in/in_valid[2]``.

Every figure below comes from ``make synth-agu_merge`` and
``make route-global-agu_merge THREADS=4`` in a build folder of our own.

Function
--------

* ``make merge-compare`` against ``3091ec4``: ``COMPARE PASS`` on seeds 1 to
  4, 1,000,000 cycles each. ``make merge-compare-bad`` fails at cycle
  33,852, as it must.
* The same comparison against ``5b7986e`` passes on the same four seeds,
  with the unkept copy of the bench whose traffic counters read the new
  side (see ``merge_rtl_c``).
* ``signoff run signoff/agu_merge.toml --only lock,design,bench,mutants,coverage``
  passes: coverage 100% of lines and branches, mutants 28 of 30 and 17 of
  20 (18 of 20 before). The new control survivor is in ``merge_pending``
  (a tag clock gate's reset term), which the change does not touch, and the
  draw differs because the netlist differs. ``--early`` on the synthesized
  netlist passes.
* ``make merge-lines``, ``merge-lines-bad``, ``reset-xcheck``,
  ``reset-xcheck-credit-bad``, ``bench-bypass-bad`` and ``read-latency``
  pass.

No formal equivalence between the two revisions was run. The sameness
rests on the comparison runs and on the two implications above.

Synthesis
---------

Synthesis gives 54,634 cells and 12,674 flops (55,499 and 12,674 before).
Each ``copy_hit`` net has exactly one reader, the join of its lane.

Layout
------

=================== ============= ============= ============= =============
stage               WNS ps        TNS ns        cells         utilization
=================== ============= ============= ============= =============
placement           -113.7 /      -5.677 /      65,516 /      30.26% /
                    -85.0         -2.324        64,603        30.13%
clock tree          -90.8 /       -6.350 /      79,887 /      34.69% /
                    -68.3         -3.523        78,297        34.53%
global route        -212.5 /      -18.151 /     82,006 /      35.40% /
                    not ended     not ended     not ended     not ended
=================== ============= ============= ============= =============

Each cell gives ``merge_rtl_c`` first. The build of ``5b7986e`` read
-130.2, -113.2 and -184.2 ps at the three stages. Hold reads -6.7 ps
placed and 0.0 after the tree.

No check path is among the 20 worst endpoints placed or after the tree.
The worst paths there are the drain choice (``level_pick_q``) and the free
entry (``free_entry_q``) in ``u_pending``, and after the tree also the lane 2
request valid into its clock gate copies. Timed apart on the same
databases, the check paths read:

=============================================== ============ ============
worst path from ``u_in/check_addr``             placed       clock tree
=============================================== ============ ============
into ``slot_held``                              38.3 ps      5.1 ps
into ``fresh_waiting``                          33.3 ps      -2.9 ps
into ``slot_wait`` (the newest-hit encode)      -8.0 ps      -12.4 ps
into ``apply_newest``                           4.8 ps       -0.4 ps
from ``u_in/in_valid`` into ``u_check``         128.7 ps     104.8 ps
=============================================== ============ ============

The held path read -90.0 ps placed in ``merge_rtl_c``. The encode was not
split, so the newest index is now the longest of the check paths.

The global route had not ended when this record was written. It needed
11 extra rounds and ends without overflow, with 1,369,706 um of wire
(1,399,935 um in ``merge_rtl_c`` and 1,373,334 um in ``5b7986e``). Its
first setup repair ran from -261.6 ps on 1,248 endpoints to -94.6 ps on 403
(-271.6 ps on 875 to -133.4 ps on 203 before), with the worst endpoint now
``u_pending/free_entry_q[4]`` and not ``u_check/slot_held[1]``::

       0* | ... | -261.557 | -58560.1 | -67662.6 | 1248 | u_pending/level_pick_q\[34\]$_SDFF_PN0_/D
    final | ... |  -94.567 |  -9491.5 | -10795.4 |  403 | u_pending/free_entry_q\[4\]$_DFF_P_/D

The hold repair then found 1,835 endpoints to repair, against 1,240
before. The second setup repair, the last legalisation and the stage's
figures are still to come, so the worst path split at global route is
not given here.

Repair and the last legalisation
--------------------------------

``merge_rtl_c``'s repair ended at -93.1 ps and the stage reported
-212.5 ps after ``detailed_placement`` and the incremental global route
(``flow/lib/global_route.tcl``). We ran that stage's commands again on its
clock tree database, unchanged, and stopped at three points. The run
matched the stage's log figure for figure (1,399,935 um, -271.594 ps at
the start of repair, -93.1 ps after it, 13 hold buffers).

======================================================== ============
point                                                    WNS ps
======================================================== ============
after the repairs, on the repair's own parasitics        -93.1
same placement, parasitics estimated again from GRT      -93.1
after legalisation and the incremental route             -212.5
======================================================== ============

The repair therefore saw parasitics that were current. The legalisation
moved 9,044 cells by 0.1 um on average and by 12.0 um at most. On the
final worst path (``check_addr[121]`` into ``slot_held[1]``) the cells
hardly moved::

    u_check/load_slew11390  BUFx12f  180.41 51.84 -> 179.23 51.84  moved 1.19 um
    u_check/_18434_         AND5x2   160.33 47.25 -> 160.16 46.98  moved 0.43 um
    u_check/_25755_         OR5x2    219.08 37.26 -> 219.08 37.26  moved 0.00 um
    u_check/_25798_         OR4x2    308.29 36.18 -> 308.29 36.18  moved 0.00 um
    u_check/_25834_         OA33x2   246.56 37.26 -> 246.56 37.26  moved 0.00 um
    u_check/_25835_         OR2x2    177.71 33.48 -> 177.71 33.48  moved 0.00 um

The time is lost in the wires between them. After the incremental route
the net from ``_25755_`` to ``_25798_`` is 136.8 um long for 89 um between
its pins, and the OA33 output (five loads) is 183.0 um, where its path arc
to ``_25835_`` takes 93.4 ps at a slew of 293.8 ps. The repair's worst
endpoint, ``u_pending/level_pick_q[36]``, went from -93.1 to -168.3 ps in
the same step, and the launch and capture clocks moved by 7.4 and 6.1 ps.

So the loss comes from the incremental route, which routes the nets of
the moved and inserted cells again and longer, and not from how far the
cells moved. We did not keep the routes from before the incremental
route, so the lengths of the same nets before it were not measured. No
repair runs after the incremental route in the stage, so the stage reports
what the repair never saw. The flow was not changed.

What follows
------------

* The global route of this RTL is to be read when it ends, with its
  worst path split.
* The stage ends on parasitics that its repair never saw. A repair after
  the incremental route, or an estimate of the legalised nets before the
  last setup repair, would close that gap.
* The newest-hit encode could be formed in four parts like the OR, each
  giving a hit flag and a 4-bit index for its 16 entries.
* No detailed route, final stage or sign-off has run on this RTL, so no
  figure here rests on extracted parasitics.
