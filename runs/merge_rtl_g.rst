Turns of reads and first-class drains on a port
===============================================

Since the drain order repair (``runs/rtl_repairs_a.rst``) a port kept its
last credit while a first-class drain of its group waited, so that reads
could not take every credit that came back between the drain choice and the
offer. With 48 or more entries in use every entry is first class, so while
other lanes kept the pending buffer full, ``first_waiting`` stayed 1. On a
port whose credits return one at a time every credit then went to a drain,
and a read of that port waited for as long as the other lanes wrote. A
write of the read's line waits for the read, so it waited too.

The directed run ``+test=scarceread`` builds that case. Port 1 returns each
credit 1 to 3 cycles after its request but never two within 3 cycles, lanes
0 to 2 each store 2,500 elements of 8 bytes with a 256-byte stride (one line
of group 1 an element), and 1,500 cycles later lane 3 reads one element of a
line of group 1 and then writes it.

Fix
---

``merge_pending`` keeps a turn bit for each port (``read_turn``). Any drain
of the group hands the turn to the port's reads, and any read hands it back.
In the reads' turn the arbiter grants a waiting read even over a presented
first-class drain, and the pending entries hold that drain presented for the
next cycle, as across a reserved write cycle. In the drains' turn the port
keeps its last credit for a waiting first-class drain, as before. The turn
bits sit beside the drain grant, which reads them for the presented group
from flops; the arbiters read them as they read ``first_waiting``.

``doc/plan.rst`` (Ordering) now bounds a write at 453 cycles from the merge
input register (264 before), because a first-class drain can give way to
one read on its port, and a read at 16 grants on its port. Released reads
still go ahead of new reads, so a stream of released reads can hold back a
new read without limit, which the interface now states.

Results
-------

=================================== ================ ================
``+test=scarceread``                cdf3f54           429b660
=================================== ================ ================
lane 3's read after its release     20,912 cycles     13 to 14 cycles
lane 3's write after its beat       20,919 cycles     134 to 261 cycles
=================================== ================ ================

The figures at 429b660 are from 24 seeds; at b25773c, before the kept
credit, the same run read 20 and 47 cycles. The run's bounds are 64 and 600
cycles. On 429b660 the twelve runs of the bench and the seven directed runs
pass, and ``make directed-base`` fails every directed run on its base
(``scarceread`` on cdf3f54, the others on b25773c).

Not run: ``make merge-compare``, which fails by design against its base.

``make merge-lines`` passes on 429b660, and ``make model`` passes with the
state count of ``merge_pipe.m`` unchanged (1,507,717), since the models
leave the turns out.

Drain choice with the ports' flags applied last
-----------------------------------------------

The first placement at 429b660 read -101.1 ps (TNS -3.671 ns), 19 of its
worst 23 paths from ``group_ok_q[1]``, against -34.8 ps for the same path
family at 109c4e7. Each port's flag went into the drainable term of all 64
entries, through a buffer tree of 35 and 21 loads (128 ps in one inverter),
and then through the 64-entry ORs of the drain levels into
``level_pick_q``. The levels are now gathered by group first, and the four
flags are applied to the four group terms of each level, so the flags pass
two gates before the level masks. The drainable term of each entry keeps
its flag for the entry's own pick. The choice is the same in every cycle:
``equiv_make`` and ``equiv_simple -seq 2`` in Yosys prove all 13,819
compared signals of ``merge_pending`` equal to 429b660's, with the
submodules as black boxes. The bench and the seven directed runs pass.

Placed at 45e0eda the partition read -123.3 ps (TNS -5.043 ns), now with 13
of the worst paths from the full flag (``full_q``) and 4 from the entries'
group registers, and -113.1 ps after its tree (``4_cts``), worst the lane 3
valid input into its link's clock gate and the drain levels at -98 ps. The
full flag went through three BUFx16f stages, 257 ps, before the first
entry's eligibility, and each level's OR spanned the whole fence before its
result went back to all 64 entries. Two changes, tried in a placement of
their own at 6 threads before the partition was run again:

* The full flag is kept in four copies, one for each quarter of the
  entries, marked keep.
* Each level's OR of a group is joined by quarter first, and the quarter
  terms are kept, as in the same-line compare, so that each OR stands by
  its entries and four wires a level and group cross the fence.

=================== ============= ============= =============
placement           WNS ps        TNS ns        cells
=================== ============= ============= =============
429b660             -101.1        -3.671        65,274
45e0eda             -123.3        -5.043        66,930
with the copies     -74.3         -1.975        67,691
=================== ============= ============= =============

The worst paths still start at the full flag. The copies had a reset, and
the synthesis script keeps only copies without one, so the netlist of
32d68b5 held a single flop (``full_copy[0]``) and the gain came from the
quarter terms alone. At 0a36953 the copies take no reset, like the flow's
other register copies, and the netlist holds four (``g_full[c].full_q``).
They are 0 from the second cycle of a reset, because the count of entries
in use is then 0, and the partition's reset lasts two cycles or more
(``rtl/top_reset.v``). The choice is unchanged: with the four copies
written as one register, Yosys's ``equiv_simple -seq 2`` proves
``merge_pending`` of 32d68b5 equal to 45e0eda's, 14,682 compared signals.
The partition is laid out at 0a36953 (``runs/merge_route_i.rst``).
