name,figure,value
sobralia,bench_hop_cycles,863
sobralia,bench_recursion_cycles,2540
sobralia,bench_restart_spread_cycles,0
sobralia,cell_area_um2,1.89952e+06
sobralia,core_area_um2,3.79862e+06
sobralia,die_area_um2,3.88336e+06
sobralia,excepted_endpoints,1280
sobralia,exceptions,41
sobralia,hold_slack_ns,0.076687
sobralia,max_delays_ns,5
sobralia,multicycles,3
sobralia,period_ns,7.272
sobralia,power_mw,143.799
sobralia,setup_slack_ns,0.06186
sobralia,synth_cells,182588
sobralia,timed_endpoints,63526
sobralia,wire_length_um,5.51997e+06
