name,figure,value
cir_lane,bench_detect_cycles,230
cir_lane,bench_power_from_ns,47089
cir_lane,bench_power_to_ns,119713
cir_lane,cell_area_um2,399681
cir_lane,core_area_um2,1.10432e+06
cir_lane,die_area_um2,1.12286e+06
cir_lane,excepted_endpoints,4230
cir_lane,exceptions,12
cir_lane,hold_slack_ns,0.074901
cir_lane,max_delays_ns,11.018
cir_lane,period_ns,7.518
cir_lane,power_mw,34.9645
cir_lane,setup_slack_ns,0.138172
cir_lane,synth_cells,16966
cir_lane,timed_endpoints,19508
cir_lane,wire_length_um,1.09974e+06
masthead_cir,bench_detect_cycles,230
masthead_cir,bench_power_from_ns,47089
masthead_cir,bench_power_to_ns,119713
masthead_cir,cell_area_um2,519310
masthead_cir,core_area_um2,5.66944e+06
masthead_cir,die_area_um2,5.68924e+06
masthead_cir,excepted_endpoints,3458
masthead_cir,exceptions,19
masthead_cir,hold_slack_ns,0.01576
masthead_cir,max_delays_ns,7.518
masthead_cir,period_ns,7.518
masthead_cir,power_mw,162.657
masthead_cir,setup_slack_ns,0.081075
masthead_cir,synth_cells,16942
masthead_cir,timed_endpoints,24226
masthead_cir,wire_length_um,2.20711e+06
