Merge partition placed at the repaired RTL
==========================================

The merge partition was built from synthesis at the RTL of the drain-rank
repair (7231c0a, ``runs/rtl_repairs_a.rst``) with ``make THREADS=4
ROUTE_THREADS=8 route-global-agu_merge``, with the flow of
``merge_route_f``, and stopped after placement. A first run at the RTL of
d961ddb (expired entries first class and the kept credit, without the rank)
was stopped in its global route when the review found the full-buffer
starvation, and left no figure.

=================== ========= ========= ========= ========= ======= =======
stage               WNS ps    TNS ns    hold ps   cells     util.   time
=================== ========= ========= ========= ========= ======= =======
1_synth                                           55,522            233 s
3_place             -152.4    -7.996    0.0       64,939    30.08%  2,106 s
=================== ========= ========= ========= ========= ======= =======

``merge_route_f`` placed the RTL before the repairs at -34.3 ps with 54,334
cells after synthesis. Every one of the worst paths now runs inside
``u_pending``, from the presented-entry registers
(``candidate_entry[0]`` and its copies) through the first step of the drain
choice, where each entry's rank is now selected between its timer ticks and
its age, and the level pick (``u_pick_first``) into
``candidate_first_q``, ``level_pick_q``, ``candidate_entry_q`` and
``candidate_group_q`` (1,043.9 ps of logic against 891.6 ps)::

  Endpoint: u_pending/candidate_first_q$_DFF_P_        -152.4 ps
  Endpoint: u_pending/level_pick_q[17]$_SDFF_PN0_      -148.1 ps
  Endpoint: u_pending/level_pick_q[19]$_SDFF_PN0_      -146.2 ps
  Endpoint: u_pending/candidate_entry_q[1]$_DFF_P_     -144.5 ps

The drain choice had to be shortened before the partition was worth a
clock tree, so the run was stopped here.

Open
----

* The drain choice's depth was taken up at 109c4e7 without registering the
  rank terms, since the decodes of the held entries were most of it
  (``runs/merge_rtl_f.rst``, placed at -34.8 ps). The partition at that RTL
  from its tree through sign-off is open.
