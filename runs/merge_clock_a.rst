Merge clock tree and first global route
=======================================

``make route-agu_merge THREADS=4`` on the placed merge partition of
``merge_place_c`` (RTL ``9de1337``, -439.2 ps after placement), with the clock
stage of ``9151d0c``: 84 clock gates cloned into 881 copies of at most 16
registers, 4,912 port buffers moved to their pins, the tree built on the root
net only, and the chains ordered by clock leaf (8 chains over 10,783 flops).

Results
-------

================================ ============== ==================
figure                           placed         after the tree
================================ ============== ==================
cells                            71,659         82,502
utilization                      53.97%         60.97%
WNS at SS (layout mode)          -439.2 ps      -707.1 ps
TNS at SS                        -49.5 ns       -361.7 ns
hold buffers                                    8,400
hold WNS at FF                   0.0 ps         0.0 ps
================================ ============== ==================

Setup repair after the tree started at -827.9 ps and stopped at -569.5 ps
after 300 iterations; the hold buffers then took it to -707.1 ps. The worst
endpoints are those of the placed database, now with clock skew and the
hold buffers' load::

   u_in/check_addr[14] -> u_check/slot_held[1]        -707.1
   u_in/check_addr[14] -> u_check/fresh_waiting[3]    -705.1
   u_pending/entry_tag[837] -> u_check/slot_held[5]   -559.9

The global route did not converge: after ten rounds of overflow removal (35
minutes) it was stopped. A separate global route of the same database with
three rounds and congestion allowed (adjustment 0.25 on every layer) shows
the demand::

   Layer   Resource   Demand    Usage (%)   Overflow
   M2      499640     1110896   222.34%     625230
   M3      700690      570079    81.36%       9738
   M4      544207      996489   183.11%     470842
   M5      549731      231621    42.13%       6343
   M6      391031      447766   114.51%      69272
   Total  2685299     3356851   125.01%    1181425

Routing was not continued in this pass.

Diagnosis
---------

The read check compares four lane addresses with 64 tags that are placed
along the whole 479 um strip, and its hold flags sit at the strip's west end
(``runs/merge_place_c.rst``). The tree adds skew and the hold buffers on
the compare's short branches add load, so the miss grew by 270 ps. The
check, the tags and the read slots must be kept together on one side of the
data memories, which is a floorplan change for the next pass, together with
a longer outline for the utilization.

The route needs twice the horizontal tracks that a strip one macro high has.
Every east-west flow (the four lanes' addresses to all 64 tags, the write
data to the data memories at the centre, and the drain to the scratchpad
pins) crosses the strip's 49.68 um height, while the vertical layers stay
below half used. The strip must be planned taller, about twice its height,
with the top's die and lane row derived again from it (DR8).

Not run: detailed routing, extraction, sign-off of the merge partition.
