Lane clock tree
===============

The first clock trees of ``agu_lane``, built by ``flow/lib/clock_tree.tcl`` on
the placed database of ``lane_place_e`` (and, from run G on, on the same
placement rebuilt with the layout-mode ``scan_en`` multicycle, which read 0.0
ps setup and -6.9 ps hold). Each run below is one change, judged after the
tree with setup and hold repair, at SS for setup and FF for hold, with
placement parasitics.

Runs
----

===== ========================================================== ======== ======== ============= ===========
run   change                                                     WNS ps   TNS ns   hold buffers  utilization
===== ========================================================== ======== ======== ============= ===========
A     stock tree, one gate per register group                    -123.2   -0.940   10,378 (cap)  stopped
D     gates cloned to 24 registers, trees under the copies       -74.3    -4.626   6,270         55.6%
E     D plus a clock port buffer                                  -91.4    -6.715   10,392        57.8%
F     D, tree on the root net only                               -82.3    -8.332   3,400         51.2%
G1    F, port buffer, chains ordered by leaf, memories one       -130.0   -20.252  6,632         52.7%
      stage ahead of their leaf
G2    G1 with the memories on the leaf itself                    -77.1    -7.916   4,253         51.5%
H     G2 with port buffers moved to their pins                   -74.4    -1.795   4,378         51.5%
H2    H with 16 registers a copy on ICGx5                        -82.9    -4.500   2,498         52.0%
H3    H2 with the gate enables buffered before the tree          -20.0    -0.156   2,478         52.1%
===== ========================================================== ======== ======== ============= ===========

Diagnosis
---------

In run A the worst paths ended on clock-gate enables::

   u_staging/g_buffer[3].u_gate.u_icg/ENA   -307.5
   u_store_rotate/u_gate_held.u_icg/SE     -278.1

A gate that drives 500 to 1,100 registers stands at the root of a subtree
about 200 ps deep, so its clock pin arrives that much ahead of the registers
that launch its enable. The ``SE`` paths were timed at the functional period
in the layout mode, although ``scan_en`` changes only in shift; the layout
mode now gives them ten periods (``constraints/agu_lane.sdc``).

Cloning each gate into copies of 16 to 24 registers, placed at the centre of
their cluster, and building the tree on the root net only (``-clk_nets``)
lets each copy drive its registers directly, one gate delay behind its clock
pin. Trees below the copies (D, E) made that lead 130 to 180 ps again.

Most hold buffers of A were on scan links between leaves. Ordering each
chain by clock leaf after the tree (``flow/scan/reorder.tcl``) removed 4,058
of the 6,270 hold buffers of D when applied to its tree (111 hold misses,
-37 ps, before repair). In G1 the memories were hung one buffer stage ahead
of their leaf for their 50 ps hold requirement on inputs, which took 2,500
more buffers on the read data than G2, where they sit on the leaf. A
tree-builder quirk moved the clk port buffer 76 um from its pin in E and G1;
the buffer is now fixed at the pin.

In H2 the worst path was ``rsp_valid`` into 17 gate copies on one unbuffered
enable net (341 ps slew, 112 ps of wire). ``repair_design`` after the
cloning builds those trees, which gave H3.

What is left
------------

* H3's worst paths are request-link outputs at about -20 ps, which the
  routed repair is expected to take.
* 2,478 hold buffers remain, most on functional paths between ungated
  registers and the gate copies' registers, which sit one gate delay later.
* Utilization after the tree is 52.1% against the 48% target
  (``runs/lane_place_e.rst`` had 48.2% after placement).
