Lane routed repair with delayed staging clock gates
====================================================

The routed repair of ``lane_route_c`` was run again from the same routed
database (``5_2_route.odb``, unchanged) with ``make views-agu_lane THREADS=6
ROUTE_THREADS=10`` at ``781933d``, and taken on to the final database, GDS,
views and a whole sign-off run. The one change is a step between the setup
and hold repairs that delays the clock of a staging buffer's clock gate
whose enable still fails (``flow/lib/gate_skew.tcl``, set in
``flow/agu_lane/route_eco.tcl``).

Clock gate skew
---------------

On ``lane_route_c`` the repair left -27.7 ps on staging clock-gate enables.
A read of the routed database showed the cause and the room to move. The
enables come from ``rsp_valid``, which arrives on the port budget and then
crosses the lane, and a gate's clock pin arrives a gate delay ahead of its
registers. The registers behind those gates had 450 ps or more of setup
slack at their outputs, and their inputs missed too::

   ICG u_staging/g_buffer[0].u_gate.u_icg ena -36.9 regs 16 launch 487.3 capture -66.7 hold 16.6
   ICG u_staging/g_buffer[3].u_gate.u_icg_clone3 ena -25.8 regs 16 launch 476.6 capture -57.0 hold 24.3

A later clock on such a gate helps both its enable and its registers'
inputs. The step adds a BUFx4f ahead of the gate's clock pin, one a round,
while the enable fails and every register behind the gate launches with at
least 65 ps of slack. We took the staging registers for internal ones and
did not check the port window; sign-off shows that they are port
registers (below). In the repair::

   Round 0: 14 clock gates delayed (gate_skew_eco).
   Round 1: 5 clock gates delayed (gate_skew_eco).
   19 delay buffers ahead of late clock gates (gate_skew_eco).
   [INFO RSZ-0046] Found 110 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 103 hold buffers.
   final | ... | 0.054 | 0.0 | 0.0 | 0 | u_staging/buffer_data1\[574\]$_DFF_P_/D

The repair thus read +0.05 ps setup and +10.0 ps hold before its route.

Route of the repair
-------------------

249 instances were new, resized or moved, and 353 nets were routed again.
The detailed route ran to its limit of 30 passes in 9,088 s at ten threads
(22.5 GB), against 3,234 and 219 markers after the first two passes of
``lane_route_c``::

   pass     0      1      2      3    4    5    6    7    8    9    10
   markers  6,454  1,619  1,180  943  802  776  655  602  417  403  287

   pass     11   12   13   14   15  16  17  18  19  20  21 to 29
   markers  230  170  155  138  41  35  35  15  11  10  7 to 6

Six markers are left, all on M3 against VDD and VSS in two columns near
the south edge (x = 33.9 and 39.2 to 39.4 um, y = 1 to 7 um), among the
``rsp_data`` port buffers and their hold buffers. The one marker that
survived the lane's own detailed route lay there as well (39.33, 3.49 um).
The markers of pass 10 were all within x = 30 to 45 um and y = 0 to 10 um.

Final database
--------------

The final stage found the clock repairs' delay buffers (``clk_regs_delay_*``
of the clock stage and ``gate_skew_eco_*``) named like their output nets.
A Verilog reader refuses a wire and a cell of one name, so sign-off's first
run stopped in its netlist checks::

   ERROR: Cannot add cell `\clk_regs_delay_0' because a signal with the same
   name was already created

The same clash is behind the ``STA-1652 pin clk_regs_delay_0:8 not found``
warnings of every read of ``5_2_route.spef``, so the routed repair read the
ungated registers' delay chain without its parasitics. The final stage now
renames such nets (``flow/lib/final.tcl``); the procedures that name them
are unchanged, so that the lane's databases still follow the committed
flow.

With the flow's own extraction the final database reads:

============================== ================ ================
figure                         ``lane_route_c`` this run
                               (routed)         (final)
============================== ================ ================
setup WNS at SS                -65.7 ps         -102.4 ps
setup TNS at SS                                 -18.447 ns
hold WNS at FF                 +0.7 ps          -17.8 ps
detailed route markers         1                6
utilization                    52.19% (global)  52.27%
============================== ================ ================

The repair's own figures (+0.05 ps and +10.0 ps) did not hold. Every net
whose pins the repair changes loses its extracted parasitics, and the repair
then times it on wire-load models (``EST-0027 no estimated parasitics``), so
new buffers look free. The worst path is again ``rsp_slot[0]`` into
``u_staging/buffer_data0[274]``, whose clock gate was not delayed. The slot
select reaches the 2,048 data muxes of the staging buffer through a buffer
tree of 195 ps and a last wire of 165 ps behind a BUFx16f with 60 loads::

   823.8 v input external delay
    28.5  856.9 v input581/Y (BUFx12_ASAP7_75t_SL)
   123.9  980.8 v place7740/Y (BUFx12f_ASAP7_75t_SL)
    35.5 1051.6 v wire13684/Y (BUFx16f_ASAP7_75t_R)
   164.9 1216.5 v u_staging/_18290_/Y (AND2x4_ASAP7_75t_SL)
    30.6 1270.4 v hold13706/Y (BUFx2_ASAP7_75t_R)
    21.8 1292.2 v hold9471/Y (BUFx2_ASAP7_75t_SL)
   -101.7 slack (VIOLATED)

The worst hold path is a scan path from ``u_coalesce/line_tag[3][20]`` to
``u_staging/slot_used[26]/SI`` (-17.8 ps at FF), whose clocks differ by
74 ps at FF.

Sign-off
--------

``signoff run signoff/agu_lane.toml -j 6 --record --out
build/agu_lane_signoff_d`` took 46 minutes (the first start stopped at the
netlist clash above and was run again on the renamed netlist)::

   SIGNOFF FAIL agu_lane-base (not signed off): 23 passed; failed: routing,
   lvs, record; open: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

================= ======= ==============================================
check             result  figure
================= ======= ==============================================
slack             open    setup -101.9 ps at SS (557 endpoints), -22.3 ps
                          at TT (48); hold -17.8 ps at FF (149), -4.0 ps
                          at TT
clocks            open    port registers 56.9 ps from the mean at SS (69
                          over), clock slew 60.7 ps at TT on one pin
electrical        open    26 pins over 320 ps at SS, 21 at TT, 28 at FF
routing           fail    6 markers on M3 (3 spacing, 3 shorts)
lvs               fail    3 shorts of VDD, the same markers
record            fail    the pending row for the missing record stood
                          after the run wrote the row
drc, ir, power    pass    power 42.13 mW
gatesim, equiv    pass    24 of 24; compared with ``scan_en`` at 0
bench             pass    271.47 GB/s at unit stride; coverage and
                          mutants pass as well
================= ======= ==============================================

Against ``runs/lane_signoff_a.rst`` the port window went from 92.5 to
56.9 ps and from 253 to 69 registers over, and its worst register is now a
delayed staging register, at 357.0 ps against a mean of 300.1 ps::

   fail port_skew/func/SS/clk: 0.056904 ns (at most 0.04715),
     u_staging/buffer_data1[905]$_DFF_P_/CLK at 0.357, mean 0.3001; 69 of
     4387 port registers over

The staging buffer registers take ``rsp_data`` straight from the port, so
the clock gate skew of this run moved port registers out of the window.
Setup (-36.1 to -101.9 ps) and the slew misses grew, and the routing
markers and LVS shorts are new. ``make scan-shift LEVEL=agu_lane`` passes
on the final database (8 chains, 8,874 flops), and ``make utilization``
reads 52.27%.

What this shows
---------------

* The slot select is a wiring problem of the RTL's structure rather than of
  the repair: an input with a 500 ps budget drives 2,048 mux selects across
  the lane. It was -36.1 ps on ``lane_route_b`` and -65.7 ps on
  ``lane_route_c`` before any repair, and no routed repair has closed it.
  Registering the slot select and the return data in the lane costs one
  cycle of the return path, which still leaves 7 cycles against the
  specification's 7, or the staging buffer can take the slot one cycle
  early from the top.
* A routed repair that adds cells must time the changed nets on estimated
  parasitics, not on none, before its figures mean anything. The setup
  repair cloned two drivers and split two loads, and if one of them lay on
  the slot select's buffer tree, its 165 ps wire counted as nothing from
  then on, and the hold repair put buffers on paths that it read as safe
  (``hold13706`` above). We did not trace which nets the repair changed.
  Sizing and threshold swaps keep every net's parasitics, so a repair on
  extracted wires that only sizes, followed by a hold repair with a setup
  margin, is the next form to try.
* The gate skew needs a bound from the port window, or must leave gates of
  port registers alone. ``flow/agu_lane/route_eco.tcl`` now says so.
* The south edge between x = 30 and 45 um holds the port buffers of
  ``rsp_data`` and their hold buffers next to the M2-to-M5 supply via
  stacks, and every route of the lane has left its last markers there.

.. image:: lane_route_d.png

The final lane (``scripts/layout_picture.tcl``): cells by module, fillers
in red.
