Lane placement after the timing pass
====================================

The third lane run through ``make place-agu_lane THREADS=4``, on the lane RTL
of ``311c6e6``. Between the second run and this one the lane RTL was changed
at the causes that run found: ``req_ready`` now reaches only a skid entry in
``lane_req`` and two clock-gate enables, the address generator advances on
registered state behind a skid entry, the descriptor's single-level and
extra-line flags are registered, returns pass a lane return register before
they reach the slot states, and the element queue has a head register.
Payload registers beside a reset valid bit lost their reset.

Results
-------

================================ =============== ===============
figure                           second run      this run
================================ =============== ===============
cells after synthesis            49,820          48,512
flops                            8,327           9,011
SLVT share after synthesis       30.9%           32.5%
cell area, placed (um2)          7,327           7,309
utilization                      46.4%           46.2%
WNS at SS, placed                -161.4 ps       -12.6 ps
TNS at SS, placed                -29.0 ns        -0.057 ns
hold WNS at FF, ideal clocks     -6.1 ps         -9.4 ps
================================ =============== ===============

The worst path is now an output port::

   u_req/req_data[228]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   136.5 ps, 15.9 fF
   u_req/_2988_/Y (INVx1_ASAP7_75t_SL)                    39.7 ps
   place6058/Y (BUFx6f_ASAP7_75t_SL)                      31.9 ps
   req_data[228] (out)          arrival 212.6 ps, required 200.0 ps, slack -12.6 ps

Diagnosis
---------

Every register-to-register path of the lane meets 943 ps at SS. The four
failing endpoints are output ports of the request link, which must be valid
200 ps after the clock by the partition budget (``doc/timing.rst``). The
scan flop has only an inverted output, and the chain stitched by location
hangs the next flop's scan input on the same net, so the flop drives 15.9 fF
with a 206 ps slew. The fix belongs to the flow: buffer the scan branch of a
flop that drives a port, or start the chains away from port flops.

Not checked
-----------

* Hold after the clock tree; the -9.4 ps at FF is into the staging memories'
  write data with ideal clocks.
* Routing: the global route of the placed lane was not run in this pass.

.. image:: lane_place_c.png
