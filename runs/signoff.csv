name,figure,value
sobralia,bench_hop_cycles,863
sobralia,bench_recursion_cycles,2540
sobralia,bench_restart_spread_cycles,0
sobralia,cell_area_um2,1.89946e+06
sobralia,core_area_um2,3.79862e+06
sobralia,die_area_um2,3.88336e+06
sobralia,excepted_endpoints,1204
sobralia,exceptions,39
sobralia,hold_slack_ns,0.007932
sobralia,max_delays_ns,5
sobralia,period_ns,7.272
sobralia,power_mw,166.955
sobralia,setup_slack_ns,-0.521575
sobralia,synth_cells,175149
sobralia,timed_endpoints,62308
sobralia,wire_length_um,5.79811e+06
