Merge partition mutants
=======================

``signoff run signoff/agu_merge.toml --only mutants`` draws 30 mutants over
the merge modules and 20 more in their control logic. On the merge RTL of
``90a581d`` the bench caught 19 of 30 and 10 of 20, against bars of 26 and 14.
The survivors changed behaviour that the bench did not look at on the
scratchpad ports: read masks, drain timing and write tags of single entries,
round robin among lanes on one contended port, credits after a mid-burst
stall, two entries of one line around a held read, and a held read right
behind its drain.

We added those checks and cases to the existing runs (``e3c4208``, no RTL
change). Each former survivor was run against the bench built on signoff's
mutated RTL before the whole check was run again.

================================ =============== ===============
figure                           before          after
================================ =============== ===============
caught of 30, all modules        19 (63%)        26 (86.7%)
caught of 20, control logic      10 (50%)        14 (70%)
bench wall time, twelve runs     about 2.3 s     about 3.7 s
================================ =============== ===============

Survivors
---------

* Three only matter at entries 48 to 57, which are in use only when 48 or
  more entries are, and then every entry is already a first-class drain.
* One also needs entry 59 in use.
* One removes the blockers test of a single entry. A directed case with a
  held read and credits returned one at a time still passed without any
  blocker test at all, because a returned credit always goes to the waiting
  read before the drain choice completes, so that case was not kept. Reaching
  it needs reads of other lanes queued ahead of the blocked one.
* Three change only the age buckets, not the cycle in which an entry becomes
  eligible.
* One needs a merge into a full entry that drains every cycle, and one a read
  and a write of one line in the same cycle, which the bench cannot line up
  from the ports.

Both figures sit exactly at or just above their bars, so a change of the
draw or of the merge RTL can take them below again.
