Top west end: fence widths and the queue memory's pin strip
===========================================================

The first detailed route of the top (``top_route_i``) left 79% of its
markers in the queue fence and the west end of the AHB-Lite slave's fence,
where 5 um bins were packed up to 1.07. We changed the west end's floorplan
in ``flow/agu_top/setup.tcl`` and ``flow/agu_top/floorplan.tcl`` and judged
each version at placement and with a short global route, as
``top_route_i`` proposed, before spending a detailed route on it. All runs
are at 4 threads on the partitions' final views of ``top_route_h``.

Run j: wider fences
-------------------

Commit 4c27211 widened the queue fence from 19.2 to 30.5 um, cut the rows
of a 2.16 um strip between the queue memory's halo and the fence, and moved
the slave's fence east to keep its width (34.8 um). ``make top-route-global
TOP_THREADS=4`` placed it at -6.8 ps (31,744 cells, 14.76%) and built the
tree at -62.5 ps (TNS -0.970 ns, hold -0.5 ps, 1,626 s). The worst path
after the tree is the reset copy into ``u_merge/rst_n``, whose clock pin
sees 211 ps of slew from leaf ``clkbuf_leaf_14_clk_root_regs`` (18 loads,
125 ps).

Its global route did not end:

* With a region adjustment of 0.25 on M2 to M5 over the two fences, the
  router counted 5 to 7 times the real tracks on M3 to M5 (derated
  resources -468% to -622%, with ``GRT-0114 Underflow in reduce: cap,
  reducedCap: 0, 65533``). Stopped at once.
* With 0.25 on M2 only, overflow was left after 26 extra rounds (54 min).
  Stopped.
* With no region adjustment, as in ``top_route_h``, overflow was left after
  34 extra rounds (80 min), where ``top_route_h`` had needed 12. Stopped.

The region adjustment is out of the flow again.

Diagnosis
---------

``flow/agu_top/review_route.tcl`` with ``ADJUSTMENT=0.10
ROUTE_ITERATIONS=5`` counts the overflow left after five rounds and the
congested tiles by area. On the placed databases::

    run     queue / slave fence   strip   overflow   west-end tiles   all tiles
    h       19.2 / 31.8 um        none    5,867      3                218
    j       30.5 / 34.8 um        2.16    8,636      382              844
    a       19.2 / 29.6 um        2.16    5,667      3                216
    d       25.3 / 25.7 um        none    7,152      14               242
    c       24.4 / 33.0 um        2.16    4,442      0                216

On the clock-tree databases of h and j the same probe gave 6,262 (M4 3,469
and M6 2,781) and 8,502 (M4 4,565, M6 3,766), with 30 and 531 congested
tiles at the west end. The overflow is on the horizontal layers. A wider
queue fence moves the slave further east, so the memory's 520 wires on M4
and the slave's wires from its pins on the west edge, which cross the
memory on M5 and M6, run longer in the same 49 um of band height.

``scripts/column_density.tcl`` sums cell area in columns across the band's
west end (y 81 to 130 um). In h the fullest 5 um column, at the boundary
between the two fences, was 0.82 full, and the column beside the memory's
pins 0.51. In j these were 0.76 and 0.26. In c no 10 um column is above
0.59, and the peak 5 um bin is 1.01 (1.05 in h and j,
``runs/top_route_k_density.png``).

Trials a, c and d ran the committed floorplan stages in folders of their
own, with ``WEST_WIDTH``, ``QUEUE_WIDTH`` and ``QUEUE_PIN_STRIP`` from the
environment (``flow/agu_top/setup.tcl``). Placed WNS was -8.1 ps (a),
-74.3 ps (c, the scratchpad output ``sp0_rsp_ready`` through a port buffer
with 184 ps of slew) and -16.6 ps (d). The top's placed WNS has moved
between -6.8 and -74.3 ps on small floorplan changes, and the tree stage's
repair took h and j to -64.8 and -62.5 ps.

Fix
---

Version c is now the default: a 24.4 um queue fence behind the 2.16 um pin
strip, and the slave's fence up to 96.12 um (``west_width 95.04``). It
leaves the least overflow after five rounds and no congested tile at the
west end. Run ``top_route_k`` takes c's placement (copied from its trial
folder, the same stages and values at the same thread count) into
``make top-route TOP_THREADS=4``, with the tree, the global route and the
detailed route at 8 threads.

Not run or open
---------------

* A detailed route of c. A probe of five global-route rounds does not show
  pin access, which is what stopped ``top_route_i``.
* Run j's detailed route, since its global route did not end.

Run k, first figures
--------------------

``make top-route TOP_THREADS=4`` on c's placement at f53a2fb: the tree
stage reads -119.5 ps and hold -13.2 ps (1,541 s), worst the reset copy
``u_reset/lane_rst_n[3]`` into ``u_lane3/rst_n``, whose clock leaf runs
through the repair buffers ``wire8163`` and ``wire8162`` with 226 ps of
slew at the flop. The global route ends with no overflow (1,368 s) and
reads -201.2 ps (TNS -1.080 ns) and hold -41.2 ps after setup repair. The
detailed route at 8 threads left these markers, against ``top_route_i``::

    pass   top_route_k   top_route_i
    0      40,186        58,089
    1      21,528        41,549
    2      19,795        40,561
    3      10,267        33,992 (at 80% of the pass)

It had not ended when this was written.
