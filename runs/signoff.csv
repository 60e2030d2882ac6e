name,figure,value
bcl_lane,cell_area_um2,637537
bcl_lane,core_area_um2,1.57029e+06
bcl_lane,die_area_um2,1.58544e+06
bcl_lane,excepted_endpoints,0
bcl_lane,exceptions,4
bcl_lane,hold_slack_ns,-0.056502
bcl_lane,period_ns,8.5
bcl_lane,power_mw,55.8001
bcl_lane,setup_slack_ns,-0.127456
bcl_lane,synth_cells,22740
bcl_lane,timed_endpoints,20278
bcl_lane,wire_length_um,1.70516e+06
