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
