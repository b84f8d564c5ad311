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
tdmd_a1,bench_symbols_per_cycle,2
tdmd_a1,cell_area_um2,456305
tdmd_a1,core_area_um2,2.1169e+06
tdmd_a1,die_area_um2,2.14181e+06
tdmd_a1,excepted_endpoints,603
tdmd_a1,exceptions,22
tdmd_a1,hold_slack_ns,0.079156
tdmd_a1,max_delays_ns,28.51
tdmd_a1,period_ns,8.51
tdmd_a1,power_mw,25.1274
tdmd_a1,setup_slack_ns,0.751658
tdmd_a1,synth_cells,25118
tdmd_a1,timed_endpoints,16949
tdmd_a1,wire_length_um,1.3677e+06
tdmd_a1_135,bench_symbols_per_cycle,2
tdmd_a1_135,cell_area_um2,456305
tdmd_a1_135,core_area_um2,2.1169e+06
tdmd_a1_135,die_area_um2,2.14181e+06
tdmd_a1_135,excepted_endpoints,603
tdmd_a1_135,exceptions,22
tdmd_a1_135,hold_slack_ns,0.079156
tdmd_a1_135,max_delays_ns,27.407
tdmd_a1_135,period_ns,7.407
tdmd_a1_135,power_mw,28.7251
tdmd_a1_135,setup_slack_ns,0.22995
tdmd_a1_135,synth_cells,25118
tdmd_a1_135,timed_endpoints,16949
tdmd_a1_135,wire_length_um,1.3677e+06
tdmd_1k_a1,bench_symbols_per_cycle,2
tdmd_1k_a1,cell_area_um2,447480
tdmd_1k_a1,core_area_um2,1.93167e+06
tdmd_1k_a1,die_area_um2,1.95557e+06
tdmd_1k_a1,excepted_endpoints,602
tdmd_1k_a1,exceptions,22
tdmd_1k_a1,hold_slack_ns,0.065763
tdmd_1k_a1,max_delays_ns,28.51
tdmd_1k_a1,period_ns,8.51
tdmd_1k_a1,power_mw,25.2928
tdmd_1k_a1,setup_slack_ns,0.633323
tdmd_1k_a1,synth_cells,24786
tdmd_1k_a1,timed_endpoints,16752
tdmd_1k_a1,wire_length_um,1.19011e+06
