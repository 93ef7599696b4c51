Lane sign-off on the first routed database
==========================================

The whole sign-off of the lane's final database (``runs/lane_route_b.rst``),
run as ``signoff run signoff/agu_lane.toml -j 4 --out build/agu_lane_signoff``
in about 58 minutes. Both modes were timed at SS, TT and FF on the parasitics
that sign-off extracts itself. The verdict::

   SIGNOFF FAIL agu_lane-base (not signed off): 25 passed; failed: clocks,
   electrical, record; open: slack; not applicable: frozen, antenna, rebuilt,
   levels, faults

Results
-------

================= ======= ==============================================
check             result  figure
================= ======= ==============================================
design, bench     pass    271.47 GB/s at unit stride, 1.0 element a cycle
coverage          pass    lines and branches
mutants           pass    6 survivors noted, both bars met
gatesim           pass    24 of 24
size              pass    47,723 synthesized cells
equiv, rtl        pass    compared with ``scan_en`` at 0
structure         pass
crossings         pass
placement         pass    cell area 7,402.8 um2
macros, grid      pass
routing           pass    506,840 um of wire
power             pass    41.19 mW
ir                pass    within 1% on VDD and VSS
drc               pass    42 of 208 windows
lvs               pass    metal traced to the cells' pins
corners           pass
parasitics        pass
sdc               pass
constrained       pass
exceptions        pass
slack             open    -36.1 ps setup at SS, -0.4 ps hold at FF
clocks            fail    port registers 92.5 ps from the mean at SS
electrical        fail    19 pins over the 320 ps slew limit at SS
record            error   no row for agu_lane-base in ``runs/signoff.csv``
================= ======= ==============================================

Setup at TT (+30.4 ps) and FF (+54.6 ps) and every corner of the shift mode
pass. The failing items, as sign-off prints them::

   fail setup/func/SS: -0.036107 ns (at least 0), rsp_slot[0] to
     u_staging/buffer_data0[106]$_DFF_P_/D; 430 of 18906 endpoints miss,
     by 4.705 ns in all
   fail output_setup/func/SS: -0.010393 ns (at least 0),
     u_load_rotate/skid_data[332]$_DFF_P_/QN to scan_out[4]; 14 of 1137
     endpoints miss, by 0.05161 ns in all
   fail hold/func/FF: -0.000441 ns (at least 0), te_st_data[127] to
     u_store_rotate/held_data[127]$_DFF_P_/D; 1 of 18906 endpoints miss
   fail port_skew/func/SS/clk: 0.092505 ns (at most 0.04715),
     error$_SDFF_PN0_/CLK at 0.1902, mean 0.2827; 253 of 4387 port
     registers over
   fail slew/func/TT: 87.097 ps (at most 60),
     u_load_rotate/te_ld_data[313]$_DFF_P_/CLK; 7 of 8874 pins over
   fail slew/func/SS: 19 pins over; worst u_staging/u_gate_bypass.u_icg/SE
     0.3415 ns (at most 0.32)

Besides ``scan_out[4]`` and ``scan_out[5]``, the output misses are twelve
``req_data`` bits of up to -6.7 ps.

Diagnosis
---------

- Setup, the output misses, hold and the data-pin slew misses all appeared
  between the global route and extraction. The flow has no repair step
  after the detailed route, so the routed wires are never repaired.
- The port-register spread and the clock slew come from the clock-tree
  stage. Ungated registers hang on a shallower tree of their own
  (``clk_root_regs``), so ``error`` is clocked at 190.2 ps while the gated
  clusters set the mean at 282.7 ps. Sign-off allows 47.15 ps at every
  corner, and 253 port registers are further off than that at SS.
- The slew misses on ``SE`` pins are on the ``scan_en`` tree, which reaches
  every gate copy and runs long in the routed lane.
- ``record`` needs a recorded run, which is made once the lane's timing is
  closed.

Every miss stands in ``signoff/pending``. No check was run again, because
none of the misses can be fixed without new routing.
