name,figure,value
cir_lane,bench_detect_cycles,213
cir_lane,cell_area_um2,403626
cir_lane,core_area_um2,1.00001e+06
cir_lane,die_area_um2,1.0208e+06
cir_lane,excepted_endpoints,7164
cir_lane,exceptions,13
cir_lane,hold_slack_ns,0.025898
cir_lane,max_delays_ns,11.018
cir_lane,period_ns,7.518
cir_lane,power_mw,30.1445
cir_lane,setup_slack_ns,-0.702517
cir_lane,synth_cells,16225
cir_lane,timed_endpoints,19437
cir_lane,wire_length_um,1.10685e+06
