run,level,stage reached,WNS ps,TNS ns,hold WNS ps,overflow,DRC count,cell area um2,commit,note
lane_place_a,agu_lane,3_place,-93.4,-70.596,-8.4,,,7337.2,819d6aa,first placement at 120.528 x 162.0; req_ready and rsp_valid unregistered in the lane; output ports on BUFx2
lane_place_b,agu_lane,3_place,-161.4,-29.019,-6.1,,,7326.7,a2fdb9c,RTL e44ef3d; x4 output buffers; req_ready cone 22 cells deep; SLVT 24.2%; global route stopped unfinished
merge_place_a,agu_merge,3_place,-1447.1,-2992.881,0.0,,,11227.0,5d808b3,479.358 x 49.68 strip at 58.1%; pending-arbiter-pending loop 45 cells deep; setup repair stopped at -1185 ps
lane_sizing_4,agu_lane,1_synth,,,,,,6193.4,b29bd7a,OPEN_LINES 4; 47723 cells; 8874 flops; SLVT 34.2%; coalescer 1088 cells
lane_sizing_6,agu_lane,1_synth,,,,,,6242.6,b29bd7a,OPEN_LINES 6; 47954 cells; 8943 flops; SLVT 30.5%; coalescer 1407 cells
lane_sizing_8,agu_lane,1_synth,,,,,,6382.9,b29bd7a,OPEN_LINES 8; 48512 cells; 9011 flops; SLVT 32.5%; coalescer 1741 cells
lane_sizing_10,agu_lane,1_synth,,,,,,6438.2,b29bd7a,OPEN_LINES 10; 48961 cells; 9080 flops; SLVT 34.5%; coalescer 2166 cells
lane_sizing_12,agu_lane,1_synth,,,,,,6429.8,b29bd7a,OPEN_LINES 12; 49304 cells; 9148 flops; SLVT 32.2%; coalescer 2790 cells
lane_place_c,agu_lane,3_place,-12.6,-0.057,-9.4,,,7309,311c6e6,skid entries on req_ready and the walk; registered descriptor flags and return register; payload registers without reset; four port paths fail on the scan branch
lane_place_d,agu_lane,3_place,-28.8,-18.111,-6.7,,,7052,3f77f63,OPEN_LINES 4; layout-mode misses all from scan_en; func mode -18.3 ps on request-link ports
top_band28,agu_top,3_1_global,,,,311168,,5032.5,36b9414,band 28.08 um; die 514.08 x 244.08; lane abstract from its placed database; stand-in merge abstract at 225.072 x 49.68; not repaired; global route cut at 3 rip-up rounds; 1515 congested tiles in the band
top_place_a,agu_top,3_place,-200.7,-2.460,0.0,264338,,3963.1,a690ec5,band 49.14 um; die 514.08 x 265.14; lane_place_b and merge_place_a abstracts; worst path the merged reset flop to u_merge/rst_n; scan_en setup left out (-2596 ps apart); overflow of a 10-round global route; band clean outside its west end
dr8_merge_route,agu_merge,3_place,,,,906700,,11227.0,a690ec5,merge_place_a database in its own folder; 10 rip-up rounds; M2 192% M4 156% M6 113% of capacity; 4170 congested tiles over the macros
dr9_merge_util,agu_merge,3_place,,,,,,11227.0,a690ec5,merge_place_a database; utilization 58.08% against 48% at 479.358 x 49.68
dr10_top_density,agu_top,3_place,,,,,,3963.1,a690ec5,peak 5 um bin 1.07 at the queue memory's pins; south corners 17 um wide and empty; band 20605 cells 3678 um2
top_place_b,agu_top,3_place,-124.0,-5.623,0.0,,,4084.4,ee79ee1,separate reset copies beside the partition rst_n pins (u_merge/rst_n +16.2 ps); ahb_hrdata from registered read selects (+218.3 ps); worst u_cdc/cmd_data from the stage_words mux after hold buffers and the last legalisation; current lane abstract; merge_place_a abstract (stale against the merge RTL); scan_en setup left out (-3013 ps apart)
merge_place_b,agu_merge,3_place,-508.0,-1217.680,-1.5,,,10615,90a581d,three-step drain choice and free-entry admission; repair capped at 400 iterations; same-line check of an admitted write 900 ps of logic and 450 ps of wire
lane_place_e,agu_lane,3_place,-9.4,-0.338,-6.3,,,7067,b7c5627,height 152.28 um for 48.2%; func mode -0.3 ps on request-link ports; layout-mode misses from scan_en
merge_place_c,agu_merge,3_place,-439.2,-49.533,0.0,,,10432.7,9de1337,write applied a cycle after its check with a read bypass; drain grant from registers; func TNS -351 to -49.5 ns; worst the read check with tags and compare east of the memories and the read slots at the west end
top_place_c1,agu_top,3_place,-13.9,-0.044,0.0,,,4036.5,9cfacb2,die 514.08 x 255.42 with the 152.28 um lane; queue memory at the west edge and fence east of it; repair buffers join the fence by location; fanout limit 32 in repair_design; per-word lane selects (cmd_data +381.8 ps); worst u_merge/rst_n (merge model asks 834.5 ps); scan_en setup left out
top_place_c2,agu_top,3_place,-278.1,-9.108,0.0,,,4041.2,9cfacb2,trial not kept: reset copies as SDFHx4 SLVT and a layout-mode multicycle of 10 on scan_en; scan_en from hclk into clk stays under the crossing's 943 ps bound (4148 failing endpoints before repair); real paths -33.6 ps at sp0_rsp_ready
top_place_c,agu_top,3_place,-12.0,-0.030,0.0,,,4036.3,70b672c,layout-mode bound of ten periods from scan_en; u_merge/rst_n +7.7 ps; worst sp1_rsp_ready from the crossbar request registers; hold +10.4 ps at FF; last legalisation 32.4 um at most (hold buffers at the queue memory pins); 29665 cells 13.08%
top_dr2_c,agu_top,3_place,,,,232534,,4036.3,70b672c,global route of top_place_c at 10 rip-up rounds; centre cut 1284 nets on 46% of 2780 free band tracks; band east of the fence clean; M7 over the partitions closed by the router above their M6 obstruction; west end from lane 0's request link
top_dr2_c_pins,agu_top,3_place,,,,195526,,4036.3,70b672c,what-if: top_place_c routed with the merge abstract's lane 0 and lane 3 request pins on its north edge; west end 2851 from at least 15739; over lane 0 216
top_dr2_c_open,agu_top,3_place,,,,13990,,4036.3,70b672c,what-if: as top_dr2_c_pins with the merge's M6 obstruction replaced by a region adjustment of 1.0 on M6; strip 223; west end 2514 at the queue memory's pin edge
dr10_top_density_b,agu_top,3_place,,,,,,4036.3,70b672c,top_place_c; peak 5 um bin 1.04 at the queue memory's pin edge; south corners empty; band 21508 cells 3796 um2; DR10 still does not apply
lane_clock_a,agu_lane,4_cts,-20.0,-0.156,0.0,,,7638.7,9151d0c,gates cloned to 16 registers on ICGx5; tree on the root net only; port buffers at pins; chains ordered by leaf; 2478 hold buffers; 52.12%
lane_route_a,agu_lane,5_2_route (stopped),-71.4,-0.871,0.0,0,39494,7825.1,6cfaf44,global route without overflow at 0 adjustment on M3/M5; 1126 more hold buffers; detailed route pass 0 in 40 min with 39494 violations; stopped at session end
merge_clock_a,agu_merge,4_cts,-707.1,-361.657,0.0,1181425,,11785.4,e99cfda,881 gate copies; 8400 hold buffers; 60.97%; global route probe at 0.25: 125% of capacity (M2 222%; M4 183%; M6 115%)
top_place_c4,agu_top,3_place,-20.1,-0.027,0.0,,,4042.2,70b672c,top_place_c on the current partition models (lane_place_e placed again with the layout-mode scan_en multicycle; merge_place_c); worst sp1_rsp_ready; u_merge/sp0_req_credit -1.6 ps from the merge pin's load; u_merge/rst_n +175.3 ps; hold +10.9 ps
lane_clock_b,agu_lane,5_1_route_global,-72.0,-0.773,0.0,0,,7461.3,ebb4470,memories stacked at the west edge; 47.49% placed at 0.0 ps; -22.7 ps and 2209 hold buffers after the tree; global route without overflow at 0.10 on M3/M5; -7.0 ps before and -72.0 ps after 1049 routed hold buffers; 50.91%
merge_place_d1,agu_merge,3_place,-373.9,-164.658,-8.9,,,10419.8,41a0f60,trial not committed: 479.358 x 58.32 with the memories at the centre and the check fence east of them; data path pushed west of the memories; worst u_pending/pred_valid_q; centre cut 4903 nets
merge_place_d2,agu_merge,3_place,-78.7,-0.108,-7.9,205419,,9293.7,41a0f60,trial not committed: memories at the two ends and the fence at the centre at 0.60; 39.63%; worst lane0_req_ready; two-round probe M2 83% M4 85%; make congestion-agu_merge stopped with GRT-0228; centre cut 3228 nets
merge_place_d3,agu_merge,3_place,-75.5,-0.508,-6.6,257552,,9635.2,236e8c7,479.358 x 55.62; fence at 48% and lane bands that the scan swap had left without their registers; 43.47%; two-round probe M2 99% M4 97%; centre cut 3469 nets
merge_place_d4,agu_merge,3_1_global,-373.0,-50.034,-0.3,,,,41a0f60,trial not committed: pending entries split into four groups with the shared logic in the middle of the fence; centre cut 5208 nets; stopped after global placement
merge_place_d,agu_merge,3_place,-96.7,-3.887,0.0,545076,,9717.9,ba2a19b,registers fenced after the scan swap; 43.84%; lane ready outputs met; two-round probe M2 128% M4 125% over x 120 to 360 um (207709 at adjustment 0); centre cut 3936 nets against about 3000 tracks
merge_clock_b,agu_merge,4_cts,-258.5,,-100.6,,,,ba2a19b,stopped in hold repair with RSZ-0060 after 14195 hold buffers and no database written; setup skew 283.0 ps; gate copies on a tree of their own and no delay buffers (CTS-0179)
top_dr2_m7,agu_top,3_place,,,,47169,,4042.2,fee2b08,global route of top_place_c4 with the partitions taken as core cells during the route so that M7 above their M6 obstruction stays open; 10 rip-up rounds; M7 capacity 601106 to 2279362; left on lane 0's request link into the strip's west edge (band west end 9244; west corner 5190; over lane 0 3698); band east of the fence 1
top_place_d,agu_top,3_place,-12.8,-0.013,0.0,,,4014.7,e51b32c,die 514.08 x 264.06 on a 58.32 um merge strip (merge placed database with lanes 0 and 3 on its north edge; the committed strip is now 55.62 um); routability placement diverged at the default max_phi_coef (GPL-0307) and placed at 1.03; worst sp0_rsp_ready; outline 1.947; widest channel 6.912 um
top_route_a,agu_top,4_cts,-135.0,-2.120,-62.4,,,4572.5,fee2b08,development views (lane model from its clock-tree database; merge placed model with a stand-in tree of 210 to 450 ps); 381 gate copies; 16 balance buffers (top registers 356.1 to 584.4 ps against 591.3 ps); setup -13.4 ps before hold repair; 3599 hold buffers; worst hold on the te3_st_data feedthrough left to the lane; worst setup u_lane0/rst_n after hold repair; 33920 cells 14.68%; 1357 s
merge_clock_b2,agu_merge,4_cts,-218.7,-44.152,8.3,762424,,11090.3,ba2a19b,scratch copy of the clock stage with -no_insertion_delay: gate copies and registers on one tree; setup skew 219.8 ps; 12676 hold buffers; 50.04%; worst the read check with 122 ps of skew against it; two-round probe M2 159% M4 136% (105% in all)
lane_route_b_grt,agu_lane,5_1_route_global,-0.6,-0.001,-0.5,0,,7462.3,a188f8e,lane_clock_b's tree routed again; constraints read again on routed parasitics; hold repair without -allow_setup_violations (1059 buffers; setup -6.9 ps before and after) then setup repair with -skip_buffer_removal (+0.4 ps); 54040 cells; 50.91%; 1138 s
lane_route_b,agu_lane,6_final,-36.1,-4.705,-0.4,0,0,7462.3,cc1dd5b,detailed route clean in 8 passes (25865 markers after pass 0; 2 h 24 min; 19.4 GB); fillers of every flavour; signoff: rsp_slot[0] into the staging buffer registers (430 endpoints); output setup -10.4 ps; 19 slew misses on scan_en; port registers 92.5 ps from the mean; SLVT 26.27%; scan shift 8 chains pass
top_route_a_grt,agu_top,5_1_route_global (stopped),,,,,,4572.5,df96345,global route stage on the clock-tree database of top_route_a at adjustment 0.10 on M2 to M7 with M7 open over the partitions; three-round probes left 24396 overflow at 0.25 and 3692 at 0.10 (band 589; over the lanes 336; west end 188; strip 59); the stage was stopped in rip-up round 23 of 100 after 75 min without an overflow figure
lane_route_eco_a,agu_lane,5_3_route_eco,-10.7,,10.0,,818307,,da30b3e,stopped in the first pass of its detailed route (818307 markers at 50%); six BUFx4f ahead of the ungated registers' subtree (221.1 to 308.7 ps against 304.9 at SS); 2347 hold buffers; 2481 instances changed; figures before the route
top_place_e,agu_top,3_place,-9.3,-0.018,0.0,,,3966.6,4a358b0,die 514.08 x 261.36 on the 55.62 um merge strip (merge_place_d abstract); outline 1.967; widest channel 6.912 um; worst ahb_hready into u_ahb lane selects; 29341 cells; SLVT 17.81%
lane_route_eco_a2,agu_lane,5_3_route_eco,-10.7,,10.0,,818307,,a86e737,as lane_route_eco_a with a global route of the whole lane ahead of the incremental round; the same 818307 markers at 30% of the first detailed-route pass; stopped
lane_eco_probe_nets,agu_lane,5_3_route_eco,,,,,8,,a86e737,probe: global route then 20 nets' wires removed and routed again; 8 markers at 30% of the first detailed-route pass
lane_eco_probe_clock,agu_lane,5_3_route_eco,,,,,1016617,,a86e737,probe: the clock delay buffers alone after in-session extraction; over a million markers at 30% of the first pass
lane_eco_probe_noext,agu_lane,5_3_route_eco,,,,,11,,a86e737,probe: the clock delay buffers alone without extraction in the session; 11 markers at 30% of the first pass
merge_place_h75,agu_merge,3_place,-2.6,-0.008,0.0,265290,,9569.1,9b7d719,what-if not committed: strip 479.358 x 75.06; 30.43%; two-round probe M2 80% M4 78% with the overflow at the centre
lane_route_eco_c,agu_lane,5_3_route_eco,-10.7,,10.0,,20884,,a3b24a5,parasitics from route_extract.tcl in a session of their own; the same repairs; 7852 markers at 40% and 20884 at 90% of the first detailed-route pass; not finished when the session ended
merge_rtl_a_copies,agu_merge,3_place,-5.3,-0.037,0.0,312805,,9358.2,9626f2f,entries and check restructured with four compare address copies and the write beat muxed per side of the strip; 52676 cells and 10906 flops after synthesis; 42.22%; worst u_pending/group_ok_q to level_pick_q; busiest line x 185 um 3219 nets against 3017 tracks (3933 for merge_place_d); two-round probe M2 108% M4 105% over x 122 to 350 um; one round 326617
merge_rtl_a_beat,agu_merge,3_place,-5.6,-0.041,0.0,300699,,9396.1,9626f2f,what-if not committed: merge_rtl_a_copies with the write beat terms of u_in in the lane bands; 42.39%; east-west wiring 0.897 m against 0.893 m; busiest line x 195 um 3165 nets; lane write data across it unchanged (212)
merge_rtl_a_h75,agu_merge,2_floorplan,,,,,,,9626f2f,what-if not committed: merge_rtl_a_copies on a 75.06 um strip; global placement diverged (GPL-0305) with the cells outside the fence and lane bands never spread (overflow 0.998); no routing figure
merge_rtl_a_one,agu_merge,3_place,-7.3,-0.077,0.0,260016,,9220.3,9626f2f,what-if not committed: merge_rtl_a_copies with one compare address register driving all four copies' ports; 52003 cells after synthesis; 41.60%; busiest line x 295 um 3217 nets; one-round probe 272697
merge_rtl_a,agu_merge,3_place,-5.4,-0.035,0.0,313090,,9266.0,2a7b69c,one compare address register per lane again; 51990 cells and 10594 flops after synthesis; 41.81%; worst lane3_req_ready; busiest line x 305 um 3155 nets against 3017 tracks; overflow of a one-round probe (M2 106% M4 104% over x 114 to 337 um) because the two-round probe stopped in its second round with GRT-0229 (usage 65535)
lane_route_c,agu_lane,5_2_route,-65.7,,0.7,0,1,7649.2,f341fc5,rebuilt on a new machine with the leaf splits (5 at 55 ps) and the ungated delay buffers (216.3 to 303.9 ps against 298.7) in the clock stage; 5780 hold buffers (input ports now at the mean); global route -3.5 ps 0.0 ps hold 52.19%; detailed route 1 marker (M3 short net9967 against VDD) from pass 16 to its end at pass 20 (6650 s); routed and extracted -65.7 ps setup +0.7 ps hold with the registers at one mean (326.3 / 330.6 ps); routed repair to -27.7 ps on a staging clock-gate enable with 32 hold buffers before its own route (not finished)
merge_rtl_b,agu_merge,3_place,-21.9,-0.132,0.0,182221,,10055.6,b5d73bd,drain line read by entry number from a copy of the tags (merge_lines); 55947 cells and 12258 flops after synthesis; 45.37%; worst u_check/apply_target to u_pending/free_entry_q; busiest line x 295 um 2958 nets against 3017 tracks (3155 for merge_rtl_a); tag nets across it 56 (477); overflow of a one-round probe (M2 100.2% M4 98.0% over x 119 to 353 um)
merge_rtl_b_level,agu_merge,2_floorplan,,,,,,,b5d73bd,what-if not committed: merge_rtl_b with the step-1 reduction of the drain choice in a module of its own (four signals an entry); 54948 cells after synthesis; level_pick_q slack with ideal wires 110.6 ps against 334.8 ps; global placement stopped by hand at iteration 5470 with the cells outside the regions at overflow 0.98 after a timing-driven repair at -288 ps; no routing figure
merge_rtl_b2,agu_merge,3_place,-6.9,-0.047,0.0,103882,,9892.3,f964a5b,the copy of the tags read as an AND-OR of the decoded entry number; 54534 cells and 12258 flops after synthesis; 44.63%; worst u_pending/candidate_entry to candidate_group_q; busiest line x 170 um 2550 nets against 3017 tracks; mean 2250 over x 115 to 340 um (2767 for merge_rtl_a); overflow of a one-round probe (M2 90.8% M4 92.3% over x 95 to 351 um)
lane_route_d,agu_lane,6_final,-101.9,-18.17,-17.8,0,6,7602.1,781933d,signoff figures of build/agu_lane_signoff_d; routed repair of lane_route_c again with 19 delay buffers ahead of late staging clock gates and 103 hold buffers (repair read +0.05 ps on wire-load models for changed nets); ECO detailed route 30 passes 9088 s at 10 threads 6 M3 markers left; port window 56.9 ps (69 over); 52.27% utilization; scan shift passes
lane_rtl_swap,agu_lane,3_place,5.1,0.000,-9.2,,,7180.9,8a3aaed,staging buffer stores lines in order and swaps halves behind its flops (write data after the entry select; bypass through the line stage selects); 49041 cells after synthesis (47723 before; 52628 with one swap mux per entry in 82c7be5); 50941 placed; 48.99%; worst req_data[165]; rsp_slot +229.8 ps to buffer_slot and not among the 20 worst; staging write data +123.5 ps (macro typical-only); no clock tree or route
top_route_b_cts,agu_top,4_cts,-79.7,-0.472,-27.2,3319,,4367.6,41e1567,development views (lane models from its routed database before the routed repair; merge placed model of the 55.62 um strip with the stand-in tree) on the placement of top_place_e; 3680 hold buffers; overflow of a three-round probe at 0.10: west fence 380 tiles (582) against the queue memory's pin edge and the fence's east edge; band east of the fence 0; spill over lane 0 and the strip
top_route_b_place,agu_top,3_place,-73.8,-0.079,0.0,1481,,4055.0,ba50061,queue and crossing in a fence of their own against the queue memory's pin edge; AHB-Lite slave east of it; nets across x = 42 um 1926 to 963; busiest fence column 86% to 59%; three-round probe: west end 0; 207 tiles on one reset net between channel buffers (gone after the tree)
top_route_b_grt,agu_top,5_1_route_global (stopped),-121.1,-9.697,-24.7,1775,,4434.7,ba50061,clock tree of top_route_b_place on development views (3531 hold buffers; 1223 s); the global route stage was stopped in round 51 after 40 min; a 15-round probe left only 26 to 56 tiles at the lanes' north edge where the partitions taken as core cells left the tensor-engine pins in tiles closed on M3 and M5; figures before the route
top_place_f,agu_top,3_place,-87.4,-0.147,0.0,4208,,4056.6,9d9912e,die 514.08 x 264.06 on the re-placed 58.32 um merge strip (placed abstract); queue fence; partitions read without their M6 obstruction; three-round probe: lanes' north edge clean (M3 2 and M5 3 overflow); west end 32 tiles; 207 tiles on the channel reset net (gone after the tree); worst u_descq/desc_data[22] into u_lane3: one inverter drives the descriptor bit to all four lanes from the west end (2386 ps slew before the tree's repair)
top_route_c,agu_top,5_1_route_global (stopped),-250.5,,-103.5,0,,4450.2,9d9912e,lane final views and the 58.32 um merge placed model with the stand-in tree; clock tree -172.3 ps setup (TNS -12.686 ns) and -16.1 ps hold with 3589 hold buffers (1286 s); global route without overflow after 13 rounds in 12 min; on global-route parasitics -280.1 ps before and -250.5 ps after setup repair at u_lane0/rsp_data[454]; hold -103.5 ps on 2638 endpoints before hold repair; the stage stopped with DPL-0036 in the hold repair's own legalisation (21 new design-repair buffers) after 4013 s and saved no database; cell area of the clock-tree database
merge_place_e1,agu_merge,3_2_repair,-86.9,-1.284,,,,,ddde99c,what-if not committed: each entry's 58 registers held FIRM in a 64th of the fence in entry order during global placement; busiest line x 190 um 2609 nets after design repair (2415 with the entries free); detailed placement stopped on DPL-0033 after timing repair because tapcell left 104 endcaps inside the memories with the registers placed before it
merge_place_e,agu_merge,3_place,-6.4,-0.025,0.0,,,9863.0,ddde99c,strip 479.358 x 58.32 (ten rows more for the copy of the tags); 42.05%; 30 fence columns; worst u_pending/candidate_entry to pred_valid_q; busiest line x 195 um 2512 nets against 3164 horizontal tracks; mean 2196 over x 115 to 340 um
merge_clock_c1,agu_merge,4_cts,-411.1,-90.087,,,,,ddde99c,stopped in setup repair: gate copies and registers as sinks of one tree (-no_insertion_delay) on merge_place_e; 3025 sinks and no ungated subtree to delay; setup skew 291.1 ps (u_in/check_addr[99] at 530.9 ps against 258.0 ps); 913 endpoints at the start of repair; worst a copy of the write pipe's clock gate enable
merge_clock_c,agu_merge,4_cts,-247.7,-40.030,7.4,,,11302.0,88a2cd2,1009 gate copies on the root tree and 2014 ungated registers on their own subtree delayed by 7 buffers to the gated mean (378.1 against 370.4 ps); 36 registers 78 to 200 ps late behind net-repair buffers on long clock nets (lane 3's gate copies held in its band and two ungated leaves); setup skew 312.4 ps; 12889 hold buffers; 81451 cells; 48.19% after the tree; scan chains cut again by x; 1753 s
merge_route_a,agu_merge,4_cts,,,,77469,,11302.0,88a2cd2,flow global route (M4 and M6 at 0.10) stopped after 20 of 100 rounds in 83 minutes without converging; overflow is that of one round with congestion allowed (M2 80.5% M4 83.6%); 19742 on the placed database and 33839 with M4 and M6 at 0; congested tiles x 67 to 432 um densest at 140 to 180 um
merge_clock_d,agu_merge,4_cts,-193.0,-21.347,8.3,79342,,,88a2cd2,scratch folder at THREADS=3: merge_clock_c with gate clusters cut to at most 30 um; 1290 gate copies; still 42 registers late of the mean window because the lane gates' copies stood in the lane bands; 11492 hold buffers; overflow of one round of global route; 1862 s
merge_clock_e,agu_merge,4_cts,-147.6,-5.624,9.1,71671,,11236.1,64ce2b3,scratch folder at THREADS=3: a gate copy joins its gate's group only where its cluster lies inside the group's region; 6 registers late and 2 early of the mean window (from 41 late); setup skew 271.2 ps from u_in/req_ready[3] on a long ungated leaf; 10684 hold buffers; 79548 cells; 47.91%; overflow of one round of global route (M2 79.2% M4 82.8%); 1771 s
lane_rtl_swap_gr,agu_lane,5_1_route_global,0.0,0.000,0.0,0,,7927.4,95053af,staging swap RTL through the clock stage and global route at 4 threads; 6015 hold buffers in the clock stage (4529 on lane_route_c); setup -11.9 ps after the tree; 58458 cells; 54.09% (flow figure)
lane_route_e,agu_lane,5_2_route (stopped),0.0,0.000,0.0,0,676,7927.4,4aed055,staging swap RTL; clock stage and global route repeat lane_rtl_swap_gr; detailed route at 8 threads stopped after pass 10 with 676 markers all in 12 x 7.5 um at the south edge where 512 rsp_data pins and their 837 input and hold buffers packed the rows to 84%
merge_place_f1,agu_merge,3_1_global,,,,,,,ce9c1a8,strip 479.358 x 78.84 (76 rows more than merge_place_e) with the flow otherwise unchanged; global placement diverged (GPL-0305) after 3360 iterations once its second timing pass had kept 10050 new cells at 19% overflow; not committed
merge_place_f2,agu_merge,3_1_global,,,,,,,ce9c1a8,merge_place_f1 with -max_phi_coef 1.03; stopped at iteration 2190 with the HPWL at 12.7 m after the second timing pass; not committed
merge_place_f3,agu_merge,3_1_global,,,,,,,ce9c1a8,merge_place_f1 without the routability passes; stopped at iteration 380 with the HPWL at 4.2 m after the second timing pass kept 7494 new cells; not committed
merge_place_f4,agu_merge,3_place,-368.8,-44.863,0.0,,,10233.6,ce9c1a8,merge_place_f1 keeping no buffers of the placer's timing passes (-keep_resize_below_overflow 0); converged but -831.7 ps after design repair; 30.78%; not committed
merge_place_f,agu_merge,3_place,-133.1,-10.945,-1.2,,,9864.2,5f02ff3,strip 479.358 x 78.84 with one timing pass at 64% overflow; 29.67%; 21 fence columns from x 127.4 to 352.0 um; busiest line x 290 um 2549 nets against 4319 horizontal tracks; mean 2086 over x 115 to 340 um; worst u_in/check_addr[76] to u_check/fresh_waiting[1]
merge_clock_f,agu_merge,4_cts,-93.8,-10.409,0.0,,,11125.0,5f02ff3,1344 gate copies; setup skew 185.1 ps (the east data memory's clock pin); setup repair from -291.1 ps on 1133 endpoints; 8893 hold buffers; 75143 cells; 33.46% after the tree; busiest line x 310 um 2777 nets against 4319 tracks; worst candidate_entry[3] to level_pick_q[39]; 1965 s
merge_route_b,agu_merge,4_cts,-93.8,-10.409,0.0,19321,,11125.0,5f02ff3,flow global route (M4 and M6 at 0.10) on merge_clock_f at 78.84 um stopped in its 33rd of 100 rounds without converging (pin access 13.5 min; rounds 2 to 3 min each; 75 min in all); overflow is that of one round with congestion allowed (M2 54.1% M4 57.5%) with 5507 of 7543 congested tiles at x 280 to 360 um; horizontal resources 40% above the 58.32 um strip; figures are those of the clock stage
top_grt_probe_c,agu_top,5_1_route_global (probe),-237.7,,-70.4,4332,,4450.2,ce9c1a8,four-round global route of top_route_c's clock-tree database on all layers without repair; top registers clocked 31 to 119 ps later than on the M5 estimate and partition clock pins 26 to 57 ps later; clock trunks mostly on M2 and M3; worst setup u_lane0/rsp_data[454] from a return register 321 um east of the pin
top_grt_probe_c_m4,agu_top,5_1_route_global (probe),-181.4,,-33.3,4464,,4450.2,72f09da,as top_grt_probe_c with clock nets on M4 to M7: top registers 8 to 81 ps later than the estimate (27 on average) and partition pins 19; worst setup u_xbar/lane_data[1603] behind a 146 ps hold buffer on the request register's output
top_route_d_place,agu_top,3_place,-248.5,-2.391,0.0,,,4718.5,d2f2083,return fences of 41 x 12.96 um under each lane's pins (1038 cells each); worst a queue scan input strung through 47 rebuffer cells; a tenth of the return ports' buffers placed in the south corners 150 to 220 um from their pins; 32045 cells 15.15%
top_route_d,agu_top,5_1_route_global (stopped),-137.9,-5.863,-13.9,7961,,5018.6,d2f2083,lane final views and the 58.32 um merge placed model with the stand-in tree; clock tree with setup-safe hold repair: 2797 hold buffers (1385 s) and the enable and request paths off the worst list; worst sp3_rsp_data[311] through a buffer in the south-east corner; the stage's route was stopped in round 21 after 28 min; overflow of a three-round probe (539 tiles against 333 for top_route_c); figures before the route
top_route_e_first,agu_top,4_cts,-164.2,-5.324,-14.0,,,5009.1,d2f2083,first try of the return port buffer move (a version of the step before b8b8777): only the first buffer of each chain moved (2084) because the step counted the driver among the loads; the rest stayed in the south corners; placed -213.0 ps and TNS -0.978 ns; 2779 hold buffers; global route stopped in pin access
top_route_e_place,agu_top,3_place,-176.9,-0.463,0.0,,,4769.8,b8b8777,every buffer between a return pin and its first fork moved above the pin (3737); worst return port -0.4 ps; worst the queue's scan inputs behind rebuffer chains (flops 0.8 um apart); 32380 cells 15.32%
top_route_e,agu_top,5_1_route_global (stopped),-28.4,-0.176,-19.9,0,,5064.2,b8b8777,lane final views and the 58.32 um merge placed model with the stand-in tree; clock tree 590 hold buffers (1217 s) with worst the queue's scan inputs and u_descq/desc_valid[3] to lane 3; global route without overflow after 17 rounds in 16 min (1199975 um); -528.9 ps before and -425.1 ps after setup repair on its parasitics at u_lane3/err_clear; hold -47.3 ps on 1654 endpoints before hold repair (top_route_c -103.5 on 2638); stopped in its hold repair at the time limit without a database; figures of the clock-tree database
merge_route_c,agu_merge,4_cts,-109.1,-7.519,0.0,1689,,11341.7,5cf8b93,16 rows kept free between the lane bands and the check fence for the link port and hold buffers; 79051 cells; 34.12% after the tree; flow global route ended in 76 rounds with 1689 overflow (GRT-0116; M3 516 and M5 618); no 5_1 database
lane_route_f,agu_lane,5_2_route,-5.4,-0.009,0.0,0,10,8007.2,5a2c71a,rsp_data pins spread over x 4 to 64 um on M3 and M5; rebuilt from synthesis on a new machine; place 0.0 ps 49.02%; tree -65.7 ps; global route -5.4 ps with no overflow 54.63%; detailed route at 8 threads ended after pass 20 in 7005 s with 10 markers (8 M3 spacing to the supply stripes and 2 M2 shorts at x 91 to 110 um y 146 to 149 um) and no antenna violation (676 after pass 10 in lane_route_e); routed ECO and signoff not run
top_place_f,agu_top,3_place,-44.6,-0.137,0.0,,,4526.5,f3bb8d3,die 514.08 x 284.58 um on the 78.84 um merge strip with the placed abstracts of lane_route_f and merge_route_c; the routability-driven placement diverged (GPL-1010 after 7342 iterations; return_u_lane1 inflated to 1.04) and placement by density alone converged in 883 iterations; 3721 repair buffers; 3466 return port buffers moved; 31478 cells 14.23%
merge_route_d,agu_merge,5_1_route_global,-184.2,-20.138,-16.0,0,,11679.8,03a89f8,sp*_req_data spread bit by bit over 120 um of the south edge from each memory's side (878 low-half pins had stood in 20 um where all 1627 overflow of the rebuilt merge_route_c lay); after the tree -113.2 ps 34.17%; flow global route without overflow in 4 min 47 s; repair on its parasitics to -124.0 ps and after the last legalisation -184.2 ps (worst u_in/check_addr to u_check/fresh_waiting); 81859 cells 35.13%
top_place_f2,agu_top,3_place,-82.7,-0.351,0.0,,,4428.5,03a89f8,as top_place_f on the merge abstract of merge_route_d with the spread data pins; converged in 877 iterations; 3366 repair buffers; 3052 return port buffers moved; 31110 cells 13.92%; worst sp1_rsp_ready (-82.7) and u_lane3/desc_data from the west end (-63.1)
lane_route_f_eco,agu_lane,6_final (route ECO retry),-33.7,-0.214,-3.7,0,2319,,ed6081b,routed ECO stopped with DRT-1231 on u_staging/buffer_high[475]$_DFF_P_/SE (net9333); the in-session retry after taking up that net started from 31376 markers and ended pass 20 with 2319 (M3 535 and M2 286 shorts at x 40 to 60 um); final and views built from it serve only as a timing model for the top's clock-tree estimate
top_route_f,agu_top,4_cts,-77.0,-1.286,-12.3,,,,7a59132,placement of top_place_f on the spread merge pins; lane views from the lane_route_f ECO retry (2319 markers; timing model only) and the merge stand-in tree; clock stage 1274 s; worst u_lane3/desc_data[12] and u_lane2/desc_data[12] from the west-end queue and u_lane1/te_ld_ready; hold -12.3 ps (u_merge/sp0_req_credit -10.0 in a one-corner report); global route not run
lane_route_f_eco2,agu_lane,5_3_route_eco,,,,0,3,,7a59132,routed ECO with net9333 listed in eco_extra_nets: no DRT-1231; 1568 nets routed again; markers per pass 7337 1041 622 63 13 9 9 3 ... 3; ended with the detailed route's 3 M3 markers at x 93.3 um y 146.6 to 147.2 um (2 shorts of VDD); 3592 s; final views and signoff not run on it
lane_route_f_final,agu_lane,6_final,-23.4,-0.189,-13.7,0,3,7956.9,90d5ab3,final views and signoff on the routed ECO database (SIGNOFF FAIL: ir and clocks failed; routing lvs slack electrical open); 27 setup endpoints at SS; hold at FF on 35 staging memory data inputs; VSS IR 2.47% on the rail inside the memory halo at y 15.12 um; scan shift PASS; utilization 54.69%; signoff 3664 s at -j 4
merge_route_e,agu_merge,6_final (no routed repair),-300.3,-140.185,-6.6,0,5,11679.8,03a89f8,detailed route of merge_route_d at 8 threads in 15240 s (peak 34.3 GB; markers per pass 56799 20380 20065 4397 2122 1105 741 519 426 322 100 38 33 26 26 26 5 5 5 5 5); final stage from the detailed route (FINAL_SOURCE_agu_merge=5_2_route at f6f54b9) in 783 s; figures of the final stage's report; worst u_in/check_addr[99] to u_check/fresh_waiting[1] through the address fan-out; scan shift PASS; utilization 35.13%; signoff 6579 s SIGNOFF FAIL (failed routing lvs clocks electrical; open slack; IR 0.75% and DRC pass)
top_route_g,agu_top,5_1_route_global (stopped),-83.2,-2.996,-24.0,0,,5006.7,f6f54b9,top SDC with a 320 ps slew limit on the whole design (327 partition pins had read up to 1.7 ns); rebuilt from the floorplan at 4 threads on the lane_route_f final views and the merge stand-in; placed -73.5 ps; tree -47.2 ps TNS -1.151 ns hold -14.8 ps 1321 s; global route without overflow after 12 extra rounds; -153.6 ps before and -83.2 ps after setup repair (108 endpoints; worst u_lane2/rst_n); hold -24.0 ps on 1636 endpoints before hold repair; hold repair ran 1 h 50 min and stopped with DPL-0036; retry stopped; no database
lane_route_f_marker,agu_lane,6_final (from 5_4_marker_eco),-24.1,-0.190,-13.7,0,0,7956.9,3f46121,supply marker repair took up net12306 and net14589 around 4 M3 obstructions over the VDD pads (4220 s; markers per pass 45 44 41 33 33 25 24 24 9 9 9 5 5 5 5 2 2 2 2 2 with the last 2 against its own obstructions); final and views again; signoff 2614 s SIGNOFF FAIL (routing and lvs pass with their rows removed; open ir slack electrical)
top_route_h,agu_top,5_1_route_global,-142.0,-0.917,-37.5,0,,5066.6,2979611,clock stage again on the partitions final views (lane after its supply marker repair and merge_route_e) 1597 s: -235.6 ps before and -64.8 ps after setup repair; hold -108.6 ps on 2988 endpoints to -2.0 ps with 2881 hold buffers; global route without hold repair (route_hold_repair 0) in 1838 s; no overflow; -170.4 ps before and -142.0 ps after setup repair (28 endpoints; worst u_lane3/rst_n); 30315 cells 15.93%
merge_rtl_c,agu_merge,5_1_route_global,-212.5,-18.151,0.0,0,,11770.4,869dab7,four kept copies of each compare address (one for each 16 entries) and the lane address kept apart; 55499 cells and 12674 flops after synthesis; placed -113.7 ps (check path -90.0) 30.26%; after the tree -90.8 ps 34.69%; global route without overflow in 10 extra rounds; repair to -93.1 ps and after the last legalisation -212.5 ps (worst u_in/check_addr[121] to u_check/slot_held[1]: fan-out 188.4 ps against 376.0 and compare with hit OR 764.9 ps against 558.9); 82006 cells 35.40%
top_route_i,agu_top,5_2_route (stopped),-142.0,-0.917,-37.5,0,33992,5066.6,fe3ef8b,detailed route on the global route of top_route_h at 8 threads; markers after passes 0 to 2: 58089 41549 40561 and 33992 at 80% of pass 3 after 2 h 46 min; stopped by hand; no 5_2 database; timing figures are those of the global route; all 27657 cells in the 514.1 x 49.1 um band with 5 um bins up to 1.07 full; route probe of passes 0 and 1: 25218 of the 32085 reported markers in the 40 x 50 um box of the queue fence against the queue memory pin edge (x 35 to 75 um y 80 to 130 um)
merge_rtl_d,agu_merge,4_cts (global route not ended),-68.3,-3.523,0.0,,,11480.8,eb78216,hit OR in four kept parts (one for each address copy) and in_valid applied after the OR and the newest-hit encode; 54634 cells and 12674 flops after synthesis; placed -85.0 ps TNS -2.324 ns 30.13% (check into slot_held 38.3 ps; worst check path -8.0 ps into slot_wait through the encode); after the tree -68.3 ps 34.53% (check paths -12.4 ps at worst); global route without overflow in 11 extra rounds with 1369706 um; first setup repair -261.6 to -94.6 ps (worst u_pending/free_entry_q[4]); stage not ended when recorded; merge_rtl_c stage run again to its legalisation: -93.1 ps after repair and on fresh parasitics and -212.5 ps after detailed_placement and the incremental route with the path cells moved at most 1.19 um
merge_rtl_e,agu_merge,5_1_route_global,-140.3,-0.370,-0.5,0,,11660.2,307fdd2,newest-hit encode in four kept parts (one for each address copy) ORed after; 54334 cells and 12674 flops after synthesis; placed -34.3 ps TNS -0.213 ns 29.91% (encode into slot_wait 18.9 ps against -8.0); after the tree -174.5 ps TNS -1.405 ns 34.15% (check paths 0.4 ps at worst and the encode 18.6 ps against -12.4; worst u_in/req_ready[3] to scan_out[7] with its clock about 113 ps late through wire12929); global route without overflow in 5 extra rounds with 1322437 um; -140.3 ps TNS -3.005 ns after the first legalisation and incremental route (worst register path -69.4 ps u_in/check_addr[218] to u_check/apply_newest[1]); repair after it (route_final_repair) to TNS -0.334 ns and -0.370 ns saved with hold -0.5 ps and the worst register path -23.2 ps; 80363 cells 35.07%
top_route_j,agu_top,5_1_route_global (stopped),-62.5,-0.970,-0.5,,,5034.9,4c27211,queue fence 30.5 um with a 2.16 um pin strip and the slave fence 34.8 um; placed -6.8 ps 14.76% 31744 cells; tree -62.5 ps 1626 s (worst reset copy into u_merge/rst_n with 211 ps clock slew); global route stopped three times: region adjustment 0.25 on M2 to M5 (GRT-0114 capacity underflow) then on M2 only (overflow after 26 rounds) then none (overflow after 34 rounds against 12 in top_route_h); five-round probes on the placed databases: h 5867 overflow and 3 west-end tiles; j 8636 and 382; trials a 5667 and 3; d 7152 and 14; c 4442 and 0
top_route_k,agu_top,5_2_route (running),-201.2,-1.080,-41.2,0,10267,5395.4,f53a2fb,trial c of top_route_j made the default (queue fence 24.4 um behind the 2.16 um pin strip and the slave fence 33.0 um); placed -74.3 ps 15.81% 33017 cells; tree -119.5 ps hold -13.2 ps 1541 s (reset copy into u_lane3/rst_n through wire buffers on its clock leaf with 226 ps slew); global route no overflow 1368 s; detailed route at 8 threads: markers after passes 0 to 3 40186 21528 19795 10267 against 58089 41549 40561 and 33992 in top_route_i; not ended
merge_route_f,agu_merge,5_1_route_global,-18.1,-0.100,-4.1,0,,11522.2,9bfa124,candidate RTL rebuilt from synthesis on a new machine; placement repeats merge_rtl_e (-34.3 ps 29.91%); clock stage taps u_in/req_ready[3] from a clock gate's feed 3.1 um away with 2 buffers (393.1 ps against the gated mean 391.1 ps; 185.1 um from its old leaf); after the tree -52.3 ps TNS -1.744 ns 33.83% (a first try with the reattachment alone read -147.5 ps with the register's clock at 476.2 ps and 193.9 ps of slew); global route without overflow after 6 extra rounds in 4581 s; worst u_in/req_ready[3] into lane3_req_ready; detailed route at 8 threads started
top_route_l,agu_top,4_cts (global route stopped),-49.2,-1.838,-41.7,,,5038.5,9bfa124,early views of the partitions' clock-tree databases (make top-early-views); placed -10.7 ps 14.83% 31900 cells; tree first try -109.0 ps (reset copy moved to a leaf 249.8 um away with 471 ps of clock slew) second -68.8 ps (reattachment within 80 um) third -49.2 ps with the five reset copies clocked 20 ps ahead of the mean (setup on the reset pins 48.7 to 122.5 ps on the second try's database); hold -41.7 ps on the scan hop u_reset/lane_rst_n[0] into u_descq/desc_data[45] after hold repair stopped with RSZ-0064; global route stopped after 25 extra rounds with the machine's memory full
lane_route_g,agu_lane,6_final,-33.1,-1.138,-7.7,0,2,8016.0,a85e05f,rebuilt on a new machine with the grid fix; global route -16.8 ps; detailed route 3 markers after pass 20 in 8274 s; routed repair with estimated wires on changed nets -14.0 ps and hold to its margin; supply marker repair 4455 s; final -32.3 ps; signoff FAIL only on the agu_lane:ir row whose check now passes (0.39%); open slack (setup -33.1 ps on 111 endpoints; hold -7.7 ps on 12) and electrical (26 to 31 pins); utilization 54.90%; SLVT 22.65%; scan shift PASS
lane_route_h,agu_lane,6_final,-26.7,-0.737,-23.4,0,0,7794.0,be54061,repaired lane RTL (stores done and busy); 48628 cells after synthesis; tree -48.0 ps; 53.18% at global route; detailed route 0 markers after pass 8 in 8281 s; routed repair 3511 s ends with 0 markers; final -26.7 ps and hold -23.4 ps at FF into staging memory wd_in (flow figures; cell area is the global route's); signoff FAIL on clocks (port skew 51.3 ps on u_load_rotate/first_valid), open setup -26.7 ps on 106 endpoints, hold -23.4 ps on 89, 23 to 35 slew misses; DRC, LVS, IR and routing pass
top_route_m,agu_top,3_place,-46.6,-0.052,0.0,5894,,5000.8,d32c639,repaired RTL before the review's handshake fix; abstracts of lane_route_h and the merge placed at d961ddb; 33042 cells 15.72%; 5-round probe 5894 overflow with 288 west-end tiles from u_ahb staging logic beside lane 0's return data
merge_route_g,agu_merge,3_place,-152.4,-7.996,0.0,,,10001.6,7231c0a,repaired merge RTL with the drain rank by timer ticks; 55522 cells after synthesis; worst paths inside u_pending from the presented-entry registers through the rank select and level pick into candidate_first_q and level_pick_q; stopped after placement
top_route_n,agu_top,3_place,-4.1,-0.011,0.0,5491,,4909.5,0ce3183,west-end trials at 2 threads on the main build's placed partitions; five-round probes: a (slave fence 8.64 um east of the queue fence) 7104 overflow and 187 west-end tiles with 1985 nets across x = 75 um; b (u_cdc in a 12.96 um strip below the slave and the queue fence 19.0 um) 5491 and 0 with 1607 across x = 70 um against 5894 and 288 in top_route_m; b made the default
merge_rtl_f,agu_merge,3_place,-34.8,-0.422,-6.7,,,10114.7,109c4e7,candidate and presented entries also kept one-hot (held_q) for steps 1 and 2 and an entry picked when no level above its own key has an entry (no level priority or key encode); same choice in every cycle (merge_compare against 7231c0a passes); 55416 cells and 12806 flops after synthesis; 65408 cells 30.42% placed at 2 threads; worst u_pending/group_ok_q[0] into level_pick_q[44]; 7231c0a placed -152.4 ps TNS -7.996 ns from present_entry_q through the level encode
merge_route_i_b,agu_merge,5_1_route_global,-277.5,-25.890,5.1,0,,12115.3,f31fcd7,second start at 0a36953 RTL; synthesis to tree identical to the first start; global route same congestion and first repair but -277.5 ps against -98.6 ps after the final legalisation (84588 cells 36.44%); detailed route killed for memory in pass 0 and restarted alone
top_route_v,agu_top,5_1_route_global,-114.2,-7.656,-52.6,0,,5270.0,f31fcd7,early views of both partitions; balance by feedthrough slack with 29 delay buffers; tree -50.3 ps; lane 3 clock pin on a 110 um leaf wire (48.7 to 86.6 ps at global route); worst lane 3 descriptor ready into the queue head
top_route_w,agu_top,5_1_route_global,-100.2,-1.057,-44.0,0,,5276.7,2db766e,as top_route_v with a buffer chain to each partition clock pin every 60 um; tree -58.7 ps hold -7.8 ps; worst lane 3 reset copy clocked early and scratchpad return bits into the crossbar
top_route_x,agu_top,3_place,,,,,,,d98666e,trial of the clock timed on a global route in the tree stage; balance with 33 delay buffers leaves every feedthrough input at or above zero but one merge input at -2.6 ps; the stage stopped in its setup repair with EST-0104 twice and wrote no database; taken out in e5a247c
merge_route_i_b_route,agu_merge,5_2_route,-456.1,-107.967,-3.9,,26,,f31fcd7,second start's detailed route alone at 12 threads: 26 markers after 20 passes in 9132 s at 36.0 GB peak; timed on its extraction: worst u_check/slot_valid[1] into u_arb3/arb_addr_q with 389.8 ps on the net of u_arb3/wire10525 (74.2 fF in an 86.5 x 20.8 um box); routed repair not run
eco_layout_lane_a,agu_lane,6_final of 5_6_eco,-42.3,-1.363,1.3,,0,7809.5,0ccc63e,layout ECO on a copy of 5_2_route with fill and extraction; 90 cells added and 0 moved (20 scan flops on 4 coalescer leaves); detailed route 490 markers after pass 0 and 0 after pass 4; base from the same copy -42.4 TNS -1.504 hold +1.3; equiv and scan shift pass
eco_layout_merge_a,agu_merge,5_6_eco (global route),-69.9,-1.133,-26.2,,,12125.6,0ccc63e,layout ECO on a copy of 5_1_route_global on the global route's estimate; 59 cells added and 0 moved; base -69.9 TNS -1.133 hold -26.2; paths through new cells +48.6 ps after repair of the new nets (-38.2 before); equiv passes
merge_rtl_h,agu_merge,rtl,,,,,,,b385408,released and new reads of a port take turns while both wait (new_turn_q in merge_arb); +test=releasedread read 13 to 14 and write 97 to 146 cycles after release and beat over 8 probes against 3676 and 3681 on e7778c1
top_route_y1,agu_top,5_1_route_global,-160.4,-1.127,-30.2,0,,5277.8,e7778c1,trial on copies of the flow; the clk channel keeps its top rows so the clk port buffer stands at its pin and the partition clock chains run along y first; clock input 13.9 ps at a 32.5 ps slew on the tree against 157.7 ps at 245.5 ps; tree -57.3 ps hold -0.5 ps; worst lane 3 reset copy on a five-buffer early clock and sp3_rsp_data[151] at an 822 ps slew
top_route_y2,agu_top,5_1_route_global,-187.1,-1.166,-61.9,0,,5266.1,e7778c1,trial with clock wires estimated at 19.3 ohm/um and 0.25 fF/um in place of M5; tree -63.8 ps; worst two return nets after the incremental route and hold on port 3 entries behind one routed tree detour
top_route_y3,agu_top,5_1_route_global,-160.4,-0.648,-30.2,0,,5280.7,e7778c1,global route of the top_route_y1 tree with route_final_repair; 5 slew violations repaired on the last route; return data -152.4 to -9.0 ps
top_route_y4,agu_top,5_1_route_global,-50.7,-0.994,-37.1,0,,5280.9,e7778c1,trial with the pin pad and chains along y and the new clock estimate and early clock tries; tree -25.8 ps hold -13.9 ps; reset pins +54.0 ps at global route; partition pins drift within 11 ps of the register mean from tree to route; worst lane 3 desc_ready into u_descq
top_route_y5,agu_top,5_1_route_global,-47.7,-0.897,-37.1,0,,5287.7,e7778c1,global route of the top_route_y4 tree with route_final_repair; feedthrough setup and hold within 26 ps of each other; best global route of top_route_y
top_route_y6,agu_top,5_1_route_global,-52.7,-0.330,-41.9,0,,5279.3,e7778c1,as top_route_y4 with route_final_repair but clock wires estimated on M5; tree -39.9 ps; feedthrough setup and hold 45 to 84 ps apart at global route; worst scratchpad credits into u_merge
merge_route_j,agu_merge,5_1_route_global,-175.7,-15.440,-46.6,0,,12148.9,3c04617,b385408 RTL; route_fresh: whole global route before the last repair and after its legalisation; first fresh route -113.0 ps TNS -8.129 ns; the incremental stage of the same tree read -345.4 ps TNS -24.006 ns with u_arb2/wire10563's 88 um net at 351 ps of wire; worst u_check/slot_held[3] into u_in/req_ready[3] through an 11-load OA21x2 at 180 ps slew; detailed route stopped after pass 12 at 1033 markers (merge_route_i had 126 there)
eco_layout_lane_b,agu_lane,6_final of 5_6_eco,3.5,0.000,0.8,,0,7829.8,e5ddc18,layout ECO on the signed-off final database of lane_route_i; 90 cells added and 0 moved (20 scan flops on leaves 14 to 17); detailed route 406 markers after pass 0 and 0 after pass 6; base +3.6 TNS 0 hold +1.4; signoff agu_lane_eco SIGNOFF FAIL on record alone (no row in signoff.csv); scan shift 8 chains 8894 flops pass
