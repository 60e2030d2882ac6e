name,figure,value
bcl_lane,cell_area_um2,644259
bcl_lane,core_area_um2,1.57029e+06
bcl_lane,die_area_um2,1.58544e+06
bcl_lane,excepted_endpoints,0
bcl_lane,exceptions,4
bcl_lane,hold_slack_ns,0.050451
bcl_lane,period_ns,8.5
bcl_lane,power_mw,56.2621
bcl_lane,setup_slack_ns,0.121292
bcl_lane,synth_cells,22740
bcl_lane,timed_endpoints,20278
bcl_lane,wire_length_um,1.77728e+06
bcl_lane_eco,cell_area_um2,646422
bcl_lane_eco,core_area_um2,1.57029e+06
bcl_lane_eco,die_area_um2,1.58544e+06
bcl_lane_eco,excepted_endpoints,0
bcl_lane_eco,exceptions,4
bcl_lane_eco,hold_slack_ns,0.050371
bcl_lane_eco,period_ns,8.5
bcl_lane_eco,power_mw,57.0606
bcl_lane_eco,setup_slack_ns,0.043146
bcl_lane_eco,synth_cells,22740
bcl_lane_eco,timed_endpoints,20278
bcl_lane_eco,wire_length_um,1.79622e+06
kinnow_bcl,bench_cycles,8192
kinnow_bcl,bench_frames_per_s,14361.2
kinnow_bcl,cell_area_um2,633394
kinnow_bcl,core_area_um2,7.72717e+06
kinnow_bcl,die_area_um2,7.72717e+06
kinnow_bcl,excepted_endpoints,4309
kinnow_bcl,exceptions,14
kinnow_bcl,hold_slack_ns,0.080075
kinnow_bcl,max_delays_ns,8.5
kinnow_bcl,period_ns,8.5
kinnow_bcl,power_mw,265.955
kinnow_bcl,setup_slack_ns,0.169287
kinnow_bcl,synth_cells,25974
kinnow_bcl,timed_endpoints,23957
kinnow_bcl,wire_length_um,2.73077e+06
kinnow_bcl_eco,bench_cycles,8192
kinnow_bcl_eco,bench_frames_per_s,14361.2
kinnow_bcl_eco,cell_area_um2,627719
kinnow_bcl_eco,core_area_um2,7.72717e+06
kinnow_bcl_eco,die_area_um2,7.72717e+06
kinnow_bcl_eco,excepted_endpoints,4317
kinnow_bcl_eco,exceptions,14
kinnow_bcl_eco,hold_slack_ns,0.081702
kinnow_bcl_eco,max_delays_ns,8.5
kinnow_bcl_eco,period_ns,8.5
kinnow_bcl_eco,power_mw,269.634
kinnow_bcl_eco,setup_slack_ns,0.212061
kinnow_bcl_eco,synth_cells,25974
kinnow_bcl_eco,timed_endpoints,23961
kinnow_bcl_eco,wire_length_um,2.70387e+06
