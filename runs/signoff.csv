name,figure,value
tau_block,bench_cycles,2742
tau_block,bench_latency_cycles,19
tau_block,bench_seeds_per_cycle,6
tau_block,cell_area_um2,317832
tau_block,core_area_um2,7.69911e+06
tau_block,die_area_um2,7.7772e+06
tau_block,excepted_endpoints,12
tau_block,exceptions,12
tau_block,hold_slack_ns,0.024175
tau_block,max_delays_ns,8.3167
tau_block,period_ns,8.3167
tau_block,power_mw,265.233
tau_block,setup_slack_ns,0.382977
tau_block,synth_cells,11971
tau_block,timed_endpoints,27433
tau_block,wire_length_um,2.91804e+06
tau_block_eco,bench_cycles,2739
tau_block_eco,bench_latency_cycles,19
tau_block_eco,bench_seeds_per_cycle,6
tau_block_eco,cell_area_um2,297663
tau_block_eco,core_area_um2,7.69911e+06
tau_block_eco,die_area_um2,7.7772e+06
tau_block_eco,excepted_endpoints,12
tau_block_eco,exceptions,12
tau_block_eco,hold_slack_ns,0.053812
tau_block_eco,max_delays_ns,8.3167
tau_block_eco,period_ns,8.3167
tau_block_eco,power_mw,264.424
tau_block_eco,setup_slack_ns,0.248167
tau_block_eco,synth_cells,11619
tau_block_eco,timed_endpoints,28144
tau_block_eco,wire_length_um,2.83873e+06
tau_tile,bench_cycles,2742
tau_tile,bench_latency_cycles,19
tau_tile,bench_seeds_per_cycle,6
tau_tile,cell_area_um2,399295
tau_tile,core_area_um2,736010
tau_tile,die_area_um2,757361
tau_tile,excepted_endpoints,0
tau_tile,exceptions,6
tau_tile,hold_slack_ns,0.028224
tau_tile,period_ns,8.3167
tau_tile,power_mw,26.2644
tau_tile,setup_slack_ns,0.130859
tau_tile,synth_cells,22733
tau_tile,timed_endpoints,16593
tau_tile,wire_length_um,1.13252e+06
