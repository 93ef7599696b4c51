name,figure,value
agu_lane-base,bench_first_request_cycles_after_hold,13
agu_lane-base,bench_return_to_load_cycles,6
agu_lane-base,bench_store_beats_per_cycle,0.5
agu_lane-base,bench_strided_elements_per_lane_cycle,1
agu_lane-base,bench_unit_stride_gb_per_s,271.47
agu_lane-base,cell_area_um2,7754.74
agu_lane-base,core_area_um2,17769.4
agu_lane-base,die_area_um2,18354
agu_lane-base,excepted_endpoints,0
agu_lane-base,exceptions,2
agu_lane-base,hold_slack_ns,0.001394
agu_lane-base,period_ns,0.943
agu_lane-base,power_mw,42.7891
agu_lane-base,setup_slack_ns,0.003552
agu_lane-base,synth_cells,48628
agu_lane-base,timed_endpoints,40100
agu_lane-base,wire_length_um,519790
agu_lane_eco,bench_first_request_cycles_after_hold,13
agu_lane_eco,bench_return_to_load_cycles,6
agu_lane_eco,bench_store_beats_per_cycle,0.5
agu_lane_eco,bench_strided_elements_per_lane_cycle,0.6348
agu_lane_eco,bench_unit_stride_gb_per_s,271.47
agu_lane_eco,cell_area_um2,7770.28
agu_lane_eco,core_area_um2,17769.4
agu_lane_eco,die_area_um2,18354
agu_lane_eco,eco_cells_added_or_moved,90
agu_lane_eco,excepted_endpoints,0
agu_lane_eco,exceptions,2
agu_lane_eco,hold_slack_ns,0.000828
agu_lane_eco,period_ns,0.943
agu_lane_eco,power_mw,42.8711
agu_lane_eco,setup_slack_ns,0.003543
agu_lane_eco,synth_cells,48910
agu_lane_eco,timed_endpoints,40180
agu_lane_eco,wire_length_um,520454
agu_merge-base,bench_first_request_cycles_after_hold,13
agu_merge-base,bench_return_to_load_cycles,6
agu_merge-base,bench_store_beats_per_cycle,0.5
agu_merge-base,bench_strided_elements_per_lane_cycle,1
agu_merge-base,bench_unit_stride_gb_per_s,271.47
agu_merge-base,cell_area_um2,11586.6
agu_merge-base,core_area_um2,36591.5
agu_merge-base,die_area_um2,37792.6
agu_merge-base,excepted_endpoints,0
agu_merge-base,exceptions,2
agu_merge-base,hold_slack_ns,-0.006598
agu_merge-base,period_ns,0.943
agu_merge-base,power_mw,51.1875
agu_merge-base,setup_slack_ns,-0.300272
agu_merge-base,synth_cells,54534
agu_merge-base,timed_endpoints,57936
agu_merge-base,wire_length_um,1.25238e+06
