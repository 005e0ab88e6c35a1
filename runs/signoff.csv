name,figure,value
mannar_dif,bench_core_pulse_min_ns,4.069
mannar_dif,bench_cycles_per_sample,4
mannar_dif,bench_latency_cycles,21
mannar_dif,cell_area_um2,1.11438e+06
mannar_dif,core_area_um2,2.95297e+06
mannar_dif,die_area_um2,3.03703e+06
mannar_dif,excepted_endpoints,428
mannar_dif,exceptions,14
mannar_dif,hold_slack_ns,0.032221
mannar_dif,max_delays_ns,8
mannar_dif,period_ns,8.138
mannar_dif,power_mw,42.2649
mannar_dif,setup_slack_ns,0.483566
mannar_dif,synth_cells,121264
mannar_dif,timed_endpoints,61330
mannar_dif,wire_length_um,3.16622e+06
