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
tdmd_1k,bench_symbols_per_cycle,2
tdmd_1k,cell_area_um2,447480
tdmd_1k,core_area_um2,1.93167e+06
tdmd_1k,die_area_um2,1.95557e+06
tdmd_1k,excepted_endpoints,602
tdmd_1k,exceptions,22
tdmd_1k,hold_slack_ns,0.065763
tdmd_1k,max_delays_ns,28.51
tdmd_1k,period_ns,8.51
tdmd_1k,power_mw,25.2872
tdmd_1k,setup_slack_ns,0.632906
tdmd_1k,synth_cells,24727
tdmd_1k,timed_endpoints,16736
tdmd_1k,wire_length_um,1.17729e+06
tdmd_b0,bench_symbols_per_cycle,2
tdmd_b0,cell_area_um2,457931
tdmd_b0,core_area_um2,2.1169e+06
tdmd_b0,die_area_um2,2.14181e+06
tdmd_b0,excepted_endpoints,618
tdmd_b0,exceptions,22
tdmd_b0,hold_slack_ns,0.084871
tdmd_b0,max_delays_ns,28.51
tdmd_b0,period_ns,8.51
tdmd_b0,power_mw,25.361
tdmd_b0,setup_slack_ns,1.31188
tdmd_b0,synth_cells,25155
tdmd_b0,timed_endpoints,17060
tdmd_b0,wire_length_um,1.37099e+06
tdmd_b0_135,bench_symbols_per_cycle,2
tdmd_b0_135,cell_area_um2,457931
tdmd_b0_135,core_area_um2,2.1169e+06
tdmd_b0_135,die_area_um2,2.14181e+06
tdmd_b0_135,excepted_endpoints,618
tdmd_b0_135,exceptions,22
tdmd_b0_135,hold_slack_ns,0.084871
tdmd_b0_135,max_delays_ns,27.407
tdmd_b0_135,period_ns,7.407
tdmd_b0_135,power_mw,28.9882
tdmd_b0_135,setup_slack_ns,0.20888
tdmd_b0_135,synth_cells,25155
tdmd_b0_135,timed_endpoints,17060
tdmd_b0_135,wire_length_um,1.37099e+06
