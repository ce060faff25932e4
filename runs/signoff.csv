name,figure,value
sobralia,bench_hop_cycles,863
sobralia,bench_recursion_cycles,2540
sobralia,bench_restart_spread_cycles,0
