name,figure,value
tdmd,bench_symbols_per_cycle,2
tdmd,cell_area_um2,456305
tdmd,core_area_um2,2.1169e+06
tdmd,die_area_um2,2.14181e+06
tdmd,excepted_endpoints,603
tdmd,exceptions,22
tdmd,hold_slack_ns,0.079404
tdmd,max_delays_ns,28.51
tdmd,period_ns,8.51
tdmd,power_mw,25.1369
tdmd,setup_slack_ns,1.33367
tdmd,synth_cells,25106
tdmd,timed_endpoints,16933
tdmd,wire_length_um,1.35625e+06
tdmd_135,bench_symbols_per_cycle,2
tdmd_135,cell_area_um2,456305
tdmd_135,core_area_um2,2.1169e+06
tdmd_135,die_area_um2,2.14181e+06
tdmd_135,excepted_endpoints,603
tdmd_135,exceptions,22
tdmd_135,hold_slack_ns,0.079404
tdmd_135,max_delays_ns,27.407
tdmd_135,period_ns,7.407
tdmd_135,power_mw,28.736
tdmd_135,setup_slack_ns,0.230668
tdmd_135,synth_cells,25106
tdmd_135,timed_endpoints,16933
tdmd_135,wire_length_um,1.35625e+06
