name,figure,value
tdmd,bench_symbols_per_cycle,2
tdmd,cell_area_um2,456654
tdmd,core_area_um2,2.1169e+06
tdmd,die_area_um2,2.14181e+06
tdmd,excepted_endpoints,603
tdmd,exceptions,22
tdmd,hold_slack_ns,0.056542
tdmd,max_delays_ns,28.51
tdmd,period_ns,8.51
tdmd,power_mw,24.6968
tdmd,setup_slack_ns,0.864451
tdmd,synth_cells,24832
tdmd,timed_endpoints,16933
tdmd,wire_length_um,1.32595e+06
tdmd_a1,bench_symbols_per_cycle,2
tdmd_a1,cell_area_um2,456654
tdmd_a1,core_area_um2,2.1169e+06
tdmd_a1,die_area_um2,2.14181e+06
tdmd_a1,excepted_endpoints,603
tdmd_a1,exceptions,22
tdmd_a1,hold_slack_ns,0.056542
tdmd_a1,max_delays_ns,28.51
tdmd_a1,period_ns,8.51
tdmd_a1,power_mw,24.683
tdmd_a1,setup_slack_ns,0.732988
tdmd_a1,synth_cells,24874
tdmd_a1,timed_endpoints,16949
tdmd_a1,wire_length_um,1.33641e+06
