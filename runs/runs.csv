run,level,stage reached,WNS ps,TNS ns,hold WNS ps,overflow,DRC count,cell area um2,commit,note
lane_place_a,agu_lane,3_place,-93.4,-70.596,-8.4,,,7337.2,819d6aa,first placement at 120.528 x 162.0; req_ready and rsp_valid unregistered in the lane; output ports on BUFx2
