name,figure,value
tdmd,bench_symbols_per_cycle,2
tdmd,cell_area_um2,458709
tdmd,core_area_um2,2.1169e+06
tdmd,die_area_um2,2.14181e+06
tdmd,excepted_endpoints,603
tdmd,exceptions,22
tdmd,hold_slack_ns,0.07765
tdmd,max_delays_ns,28.51
tdmd,period_ns,8.51
tdmd,power_mw,31.1184
tdmd,setup_slack_ns,0.813099
tdmd,synth_cells,25609
tdmd,timed_endpoints,16677
tdmd,wire_length_um,1.33916e+06
