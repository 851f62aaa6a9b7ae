name,figure,value
evp_lane,bench_cycles_per_candidate,37.25
evp_lane,bench_lane_cycles_per_candidate,149
evp_lane,bench_traffic_end_ns,787188
evp_lane,bench_traffic_start_ns,685233
evp_lane,bench_turnaround_cycles,6
evp_lane,cell_area_um2,295869
evp_lane,core_area_um2,832592
evp_lane,die_area_um2,843057
evp_lane,excepted_endpoints,0
evp_lane,exceptions,6
evp_lane,hold_slack_ns,0.029028
evp_lane,period_ns,8.51
evp_lane,power_mw,22.1121
evp_lane,setup_slack_ns,0.756348
evp_lane,synth_cells,15766
evp_lane,timed_endpoints,19512
evp_lane,wire_length_um,1.18628e+06
evp_lane_fill,bench_cycles_per_candidate,37.25
evp_lane_fill,bench_lane_cycles_per_candidate,149
evp_lane_fill,bench_traffic_end_ns,787188
evp_lane_fill,bench_traffic_start_ns,685233
evp_lane_fill,bench_turnaround_cycles,6
evp_lane_fill,cell_area_um2,295869
evp_lane_fill,core_area_um2,832592
evp_lane_fill,die_area_um2,843057
evp_lane_fill,excepted_endpoints,0
evp_lane_fill,exceptions,6
evp_lane_fill,hold_slack_ns,0.029028
evp_lane_fill,period_ns,8.51
evp_lane_fill,power_mw,22.1121
evp_lane_fill,setup_slack_ns,0.756348
evp_lane_fill,synth_cells,15766
evp_lane_fill,timed_endpoints,19512
evp_lane_fill,wire_length_um,1.18628e+06
evp_top,bench_cycles_per_candidate,37.25
evp_top,bench_lane_cycles_per_candidate,149
evp_top,bench_traffic_end_ns,787188
evp_top,bench_traffic_start_ns,685233
evp_top,bench_turnaround_cycles,6
evp_top,cell_area_um2,184940
evp_top,core_area_um2,4.12851e+06
evp_top,die_area_um2,4.24613e+06
evp_top,excepted_endpoints,1464
evp_top,exceptions,54
evp_top,hold_slack_ns,0.029527
evp_top,max_delays_ns,8.5
evp_top,period_ns,8.51
evp_top,power_mw,91.1959
evp_top,setup_slack_ns,0.745891
evp_top,synth_cells,5292
evp_top,timed_endpoints,18448
evp_top,wire_length_um,1.09238e+06
evp_top_eco,bench_cycles_per_candidate,37.25
evp_top_eco,bench_lane_cycles_per_candidate,149
evp_top_eco,bench_traffic_end_ns,787188
evp_top_eco,bench_traffic_start_ns,685233
evp_top_eco,bench_turnaround_cycles,6
evp_top_eco,cell_area_um2,185439
evp_top_eco,core_area_um2,4.12851e+06
evp_top_eco,die_area_um2,4.24613e+06
evp_top_eco,excepted_endpoints,1458
evp_top_eco,exceptions,54
evp_top_eco,hold_slack_ns,0.040641
evp_top_eco,max_delays_ns,8.5
evp_top_eco,period_ns,8.51
evp_top_eco,power_mw,91.3133
evp_top_eco,setup_slack_ns,1.42552
evp_top_eco,synth_cells,5445
evp_top_eco,timed_endpoints,18431
evp_top_eco,wire_length_um,1.06958e+06
evp_top_eco_fill,bench_cycles_per_candidate,37.25
evp_top_eco_fill,bench_lane_cycles_per_candidate,149
evp_top_eco_fill,bench_traffic_end_ns,787188
evp_top_eco_fill,bench_traffic_start_ns,685233
evp_top_eco_fill,bench_turnaround_cycles,6
evp_top_eco_fill,cell_area_um2,185439
evp_top_eco_fill,core_area_um2,4.12851e+06
evp_top_eco_fill,die_area_um2,4.24613e+06
evp_top_eco_fill,excepted_endpoints,1458
evp_top_eco_fill,exceptions,54
evp_top_eco_fill,hold_slack_ns,0.040641
evp_top_eco_fill,max_delays_ns,8.5
evp_top_eco_fill,period_ns,8.51
evp_top_eco_fill,power_mw,91.3133
evp_top_eco_fill,setup_slack_ns,1.42552
evp_top_eco_fill,synth_cells,5445
evp_top_eco_fill,timed_endpoints,18431
evp_top_eco_fill,wire_length_um,1.06958e+06
evp_top_fill,bench_cycles_per_candidate,37.25
evp_top_fill,bench_lane_cycles_per_candidate,149
evp_top_fill,bench_traffic_end_ns,787188
evp_top_fill,bench_traffic_start_ns,685233
evp_top_fill,bench_turnaround_cycles,6
evp_top_fill,cell_area_um2,184940
evp_top_fill,core_area_um2,4.12851e+06
evp_top_fill,die_area_um2,4.24613e+06
evp_top_fill,excepted_endpoints,1464
evp_top_fill,exceptions,54
evp_top_fill,hold_slack_ns,0.029527
evp_top_fill,max_delays_ns,8.5
evp_top_fill,period_ns,8.51
evp_top_fill,power_mw,91.1959
evp_top_fill,setup_slack_ns,0.745891
evp_top_fill,synth_cells,5292
evp_top_fill,timed_endpoints,18448
evp_top_fill,wire_length_um,1.09238e+06
