Top on the floor-west floorplan: first pass of a detailed route
===============================================================

The detailed route of the top was started on the global route of
``top_route_o`` (the floorplan of ``top_route_n``, the lane's views of
``lane_route_h`` and an early merge view) to see how it starts on this
floorplan, while the merge partition was being laid out again. It ran
``flow/lib/detail_route.tcl`` at 6 threads in a folder of its own, outside
make, because the top's stamps already follow the RTL of 429b660::

  LEVEL=agu_top OUT_DIR=<copy of build/agu_top> SDC_FILE=constraints/agu_top.sdc THREADS=6 \
    ABSTRACT_DIR=build/agu_top/mixed_views openroad -exit flow/lib/detail_route.tcl

It was stopped after its first pass, to give the machine to the merge
partition's placement runs.

============== ========== ========================= ==========
run            markers    pass 0 time               peak memory
============== ========== ========================= ==========
top_route_i    58,089     (8 threads)
top_route_k    40,186     (8 threads)
top_route_p    50,956     57 min 42 s at 6 threads  13.9 GB
============== ========== ========================= ==========

The markers of pass 0, by type and layer::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0   1339      0    753      0    149      0     42      0
  EOL                  0   2285      0   1381      0    874      0    204      0     49      0      4
  Metal Spacing      420   1253      0   2432      0   1196      0    238      0     96      0      5
  Recheck             13   1651      0   1261      0    732      0    278      0    127      0     12
  Short                0   5224    434   3338     94   2743     88    581     47    584     19     22
  eolKeepOut           0  10059      0   4506      0   5130      0   1038      0    243      0     12

Pass 0 says little about convergence, which the later passes decide. The
figure sits between those of the two earlier floorplans, and the wire
length after it is 1,131,800 um.

The return net that the global route made about six times its length
(``net6853``, from ``wire6854`` at 197.5, 84.8 um to ``u_xbar/entry[671]``
at 185.3, 114.5 um) has a guide that runs west on M2 along the band's
bottom row from x = 198 to 52 um and back east on y = 90 um to x = 185.8
um before it climbs on M5. The band's bottom row sits on the merge
partition's top edge, where the partition's pins take the vertical
tracks, so the route found its way up only at the west end. This was read
from the guide file; whether the detailed route keeps the detour was not
seen, since the run stopped after pass 0.

Open
----

* The top's tree and route on the merge partition's final views, and a
  detailed route that runs to its end.
* The return nets that leave the band's bottom row.
