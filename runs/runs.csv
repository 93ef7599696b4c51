run,level,stage reached,WNS ps,TNS ns,hold WNS ps,overflow,DRC count,cell area um2,commit,note
lane_place_a,agu_lane,3_place,-93.4,-70.596,-8.4,,,7337.2,819d6aa,first placement at 120.528 x 162.0; req_ready and rsp_valid unregistered in the lane; output ports on BUFx2
lane_place_b,agu_lane,3_place,-161.4,-29.019,-6.1,,,7326.7,a2fdb9c,RTL e44ef3d; x4 output buffers; req_ready cone 22 cells deep; SLVT 24.2%; global route stopped unfinished
merge_place_a,agu_merge,3_place,-1447.1,-2992.881,0.0,,,11227.0,5d808b3,479.358 x 49.68 strip at 58.1%; pending-arbiter-pending loop 45 cells deep; setup repair stopped at -1185 ps
