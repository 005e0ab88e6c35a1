name,figure,value
mannar_dif,bench_core_pulse_min_ns,4.069
mannar_dif,bench_cycles_per_sample,4
mannar_dif,bench_latency_cycles,21
mannar_dif,cell_area_um2,1.1352e+06
mannar_dif,core_area_um2,2.95297e+06
mannar_dif,die_area_um2,3.03703e+06
mannar_dif,excepted_endpoints,440
mannar_dif,exceptions,14
mannar_dif,hold_slack_ns,0.072514
mannar_dif,max_delays_ns,8
mannar_dif,period_ns,8.138
mannar_dif,power_mw,41.7012
mannar_dif,setup_slack_ns,0.442879
mannar_dif,synth_cells,113877
mannar_dif,timed_endpoints,71525
mannar_dif,wire_length_um,3.63337e+06
mannar_dif_eco,bench_core_pulse_min_ns,4.069
mannar_dif_eco,bench_cycles_per_sample,4
mannar_dif_eco,bench_latency_cycles,21
mannar_dif_eco,cell_area_um2,1.13526e+06
mannar_dif_eco,core_area_um2,2.95297e+06
mannar_dif_eco,die_area_um2,3.03703e+06
mannar_dif_eco,excepted_endpoints,428
mannar_dif_eco,exceptions,14
mannar_dif_eco,hold_slack_ns,0.093417
mannar_dif_eco,max_delays_ns,8
mannar_dif_eco,period_ns,8.138
mannar_dif_eco,power_mw,43.686
mannar_dif_eco,setup_slack_ns,0.253602
mannar_dif_eco,synth_cells,121626
mannar_dif_eco,timed_endpoints,61345
mannar_dif_eco,wire_length_um,3.20453e+06
mannar_dif_eco13,bench_core_pulse_min_ns,4.069
mannar_dif_eco13,bench_cycles_per_sample,4
mannar_dif_eco13,bench_latency_cycles,21
mannar_dif_eco13,cell_area_um2,1.13526e+06
mannar_dif_eco13,core_area_um2,2.95297e+06
mannar_dif_eco13,die_area_um2,3.03703e+06
mannar_dif_eco13,excepted_endpoints,428
mannar_dif_eco13,exceptions,14
mannar_dif_eco13,hold_slack_ns,0.093112
mannar_dif_eco13,max_delays_ns,8
mannar_dif_eco13,period_ns,8.138
mannar_dif_eco13,power_mw,43.6925
mannar_dif_eco13,setup_slack_ns,0.253537
mannar_dif_eco13,synth_cells,121952
mannar_dif_eco13,timed_endpoints,61345
mannar_dif_eco13,wire_length_um,3.21081e+06
