Drain choice without entry decodes or a level encode
====================================================

Placed at ``7231c0a``, the merge partition read -152.4 ps (TNS -7.996 ns)
against -34.3 ps before it. Every worst path started at the presented entry
number (``present_entry_q``, named ``candidate_entry`` after its output) or
the candidate number. Each is decoded beside all 64 entries, so the flop
drove about 160 ps of buffers before its decode. The decode fed the
drainable term of step 1 and then the level OR, the level priority, the
key encode and the compare of every entry against that key, into
``level_pick_q``. It also fed the request of step 2 and ran through
``u_pick_first`` into ``candidate_first_q``, ``candidate_entry_q`` and
``candidate_group_q``.

We changed two things in ``merge_pending``, and neither changes a choice:

* The candidate and presented entries are also kept one-hot in ``held_q``,
  registered a cycle ahead from the pick of step 2 and the next presented
  entry. Steps 1 and 2 and ``entry_open`` use it in place of the two
  decodes.
* An entry is taken into ``level_pick`` when no level above its own key has
  a drainable entry. Each entry forms that mask from its own key, so the
  priority and encode of the eight levels and the 3-bit compare are gone.

The drain order, the bound of 264 cycles in ``doc/plan.rst`` and the Murphi
models are unchanged, because the choice is the same in every cycle.

Every figure below comes from ``make place-agu_merge THREADS=2`` in a build
folder of our own. The logic levels come from ``ltp`` on ``merge_pending``
alone, mapped by ABC to the SS cells at 943 ps, and the arrival times from
OpenSTA on that netlist without wires.

Function
--------

* ``make directed``: the six runs pass.
* ``make merge-lines`` and ``merge-lines-bad`` pass.
* ``make model`` passes with the same state counts as before (``messages.m``
  2,131,750 and ``merge_pipe.m`` 1,507,717).
* ``tests/merge_compare.sh -b 7231c0a`` with an unkept copy of the bench
  whose two traffic counters no longer read removed registers of the old
  side (``skip_valid_q`` and ``expired_q``): ``COMPARE PASS`` on seeds 1 to
  4, 1,000,000 cycles each, with up to 64 entries in use.
* ``signoff run signoff/agu_merge.toml --only lock,design,bench,mutants,coverage``
  passes: bench 15 of 15, coverage 100% of lines and branches, mutants
  86.7% of all and 85.0% of control. No survivor is in the changed lines.

Synthesis and placement
-----------------------

============================== ============== ==============
figure                         ``7231c0a``    now
============================== ============== ==============
levels into ``level_pick_q``   19             17
levels into ``candidate_*_q``  17             13 to 14
arrival at ``level_pick_q``    531.0 ps       454.9 ps
cells after synthesis          55,522         55,416
flops after synthesis          12,742         12,806
placed WNS                     -152.4 ps      -34.8 ps
placed TNS                     -7.996 ns      -0.422 ns
placed hold                    0.0 ps         -6.7 ps
placed cells                   64,939         65,408
utilization                    30.08%         30.42%
============================== ============== ==============

The worst placed path now starts at ``group_ok_q[0]``, whose four bits are
also selected beside every entry, and ends at ``level_pick_q[44]`` (906.3 ps
against 871.4 ps). Next come paths into ``free_entry_q`` from
``u_check/apply_target`` (-24.7 ps). No path into a ``candidate_*_q``
register is among the 20 worst. Hold reads -6.7 ps at the ``scan_in``
ports before the clock stage, as in ``merge_rtl_e`` (-7.0 ps). The clock
tree and routing were not run.
