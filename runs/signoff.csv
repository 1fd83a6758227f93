name,figure,value
edisto_sr,bench_cycles,35541
edisto_sr,bench_cycles_per_pixel,64
edisto_sr,bench_idle_window_ns,70051
edisto_sr,bench_quarter_window_ns,84320
edisto_sr,bench_workload_window_ns,69967
edisto_sr,cell_area_um2,771666
edisto_sr,core_area_um2,3.78685e+06
edisto_sr,die_area_um2,3.87273e+06
edisto_sr,excepted_endpoints,11682
edisto_sr,exceptions,7
edisto_sr,hold_slack_ns,0.024638
edisto_sr,max_delays_ns,68.29
edisto_sr,period_ns,9.43
edisto_sr,power_mw,20.3772
edisto_sr,setup_slack_ns,1.11984
edisto_sr,synth_cells,37737
edisto_sr,timed_endpoints,37228
edisto_sr,wire_length_um,2.81277e+06
edisto_sr_125,bench_cycles,35589
edisto_sr_125,bench_cycles_per_pixel,64
edisto_sr_125,bench_idle_window_ns,59428
edisto_sr_125,bench_quarter_window_ns,71533
edisto_sr_125,bench_workload_window_ns,59357
edisto_sr_125,cell_area_um2,778804
edisto_sr_125,core_area_um2,3.78685e+06
edisto_sr_125,die_area_um2,3.87273e+06
edisto_sr_125,excepted_endpoints,12934
edisto_sr_125,exceptions,9
edisto_sr_125,hold_slack_ns,0.061915
edisto_sr_125,max_delays_ns,64
edisto_sr_125,multicycles,3
edisto_sr_125,period_ns,8
edisto_sr_125,power_mw,24.4219
edisto_sr_125,setup_slack_ns,0.326817
edisto_sr_125,synth_cells,37746
edisto_sr_125,timed_endpoints,37530
edisto_sr_125,wire_length_um,2.85e+06
edisto_sr_125_compact,bench_cycles,35589
edisto_sr_125_compact,bench_cycles_per_pixel,64
edisto_sr_125_compact,bench_idle_window_ns,59428
edisto_sr_125_compact,bench_quarter_window_ns,71533
edisto_sr_125_compact,bench_workload_window_ns,59357
edisto_sr_125_compact,cell_area_um2,778269
edisto_sr_125_compact,core_area_um2,3.17011e+06
edisto_sr_125_compact,die_area_um2,3.24874e+06
edisto_sr_125_compact,excepted_endpoints,12934
edisto_sr_125_compact,exceptions,9
edisto_sr_125_compact,hold_slack_ns,0.041583
edisto_sr_125_compact,max_delays_ns,64
edisto_sr_125_compact,multicycles,3
edisto_sr_125_compact,period_ns,8
edisto_sr_125_compact,power_mw,24.3532
edisto_sr_125_compact,setup_slack_ns,0.449027
edisto_sr_125_compact,synth_cells,37746
edisto_sr_125_compact,timed_endpoints,37530
edisto_sr_125_compact,wire_length_um,2.87088e+06
edisto_sr_125_two_bank,bench_cycles,35531
edisto_sr_125_two_bank,bench_cycles_per_pixel,64
edisto_sr_125_two_bank,bench_idle_window_ns,59428
edisto_sr_125_two_bank,bench_quarter_window_ns,71533
edisto_sr_125_two_bank,bench_workload_window_ns,59357
edisto_sr_125_two_bank,cell_area_um2,700651
edisto_sr_125_two_bank,core_area_um2,2.92276e+06
edisto_sr_125_two_bank,die_area_um2,2.99828e+06
edisto_sr_125_two_bank,excepted_endpoints,11822
edisto_sr_125_two_bank,exceptions,9
edisto_sr_125_two_bank,hold_slack_ns,0.048566
edisto_sr_125_two_bank,max_delays_ns,64
edisto_sr_125_two_bank,multicycles,3
edisto_sr_125_two_bank,period_ns,8
edisto_sr_125_two_bank,power_mw,25.3816
edisto_sr_125_two_bank,setup_slack_ns,0.776938
edisto_sr_125_two_bank,synth_cells,32682
edisto_sr_125_two_bank,timed_endpoints,35150
edisto_sr_125_two_bank,wire_length_um,2.40993e+06
edisto_sr_eco1,bench_cycles,35541
edisto_sr_eco1,bench_cycles_per_pixel,64
edisto_sr_eco1,bench_idle_window_ns,70051
edisto_sr_eco1,bench_quarter_window_ns,84320
edisto_sr_eco1,bench_workload_window_ns,69967
edisto_sr_eco1,cell_area_um2,758827
edisto_sr_eco1,core_area_um2,3.78685e+06
edisto_sr_eco1,die_area_um2,3.87273e+06
edisto_sr_eco1,excepted_endpoints,11682
edisto_sr_eco1,exceptions,7
edisto_sr_eco1,hold_slack_ns,0.037935
edisto_sr_eco1,max_delays_ns,68.29
edisto_sr_eco1,period_ns,9.43
edisto_sr_eco1,power_mw,20.4864
edisto_sr_eco1,setup_slack_ns,0.381753
edisto_sr_eco1,synth_cells,37737
edisto_sr_eco1,timed_endpoints,37228
edisto_sr_eco1,wire_length_um,2.73358e+06
edisto_sr_eco2,bench_cycles,35541
edisto_sr_eco2,bench_cycles_per_pixel,64
edisto_sr_eco2,bench_idle_window_ns,70051
edisto_sr_eco2,bench_quarter_window_ns,84320
edisto_sr_eco2,bench_workload_window_ns,69967
edisto_sr_eco2,cell_area_um2,771666
edisto_sr_eco2,core_area_um2,3.78685e+06
edisto_sr_eco2,die_area_um2,3.87273e+06
edisto_sr_eco2,excepted_endpoints,11684
edisto_sr_eco2,exceptions,7
edisto_sr_eco2,hold_slack_ns,0.022386
edisto_sr_eco2,max_delays_ns,68.29
edisto_sr_eco2,period_ns,9.43
edisto_sr_eco2,power_mw,20.3823
edisto_sr_eco2,setup_slack_ns,0.318772
edisto_sr_eco2,synth_cells,38113
edisto_sr_eco2,timed_endpoints,37234
edisto_sr_eco2,wire_length_um,2.81963e+06
