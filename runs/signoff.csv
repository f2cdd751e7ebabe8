name,figure,value
rob_slice,bench_beat_rate_pct,100
rob_slice,bench_cycles,8112
rob_slice,bench_header_rate_pct,100
rob_slice,cell_area_um2,6344.31
rob_slice,core_area_um2,13727.5
rob_slice,die_area_um2,13984.4
rob_slice,excepted_endpoints,3897
rob_slice,exceptions,11
rob_slice,hold_slack_ns,0.005682
rob_slice,max_delays_ns,7.74177
rob_slice,period_ns,0.853
rob_slice,power_mw,23.7711
rob_slice,setup_slack_ns,0.041158
rob_slice,synth_cells,27901
rob_slice,timed_endpoints,71881
rob_slice,wire_length_um,464241
rob_top,bench_beat_rate_pct,100
rob_top,bench_cycles,8112
rob_top,bench_header_rate_pct,100
rob_top,cell_area_um2,9946.29
rob_top,core_area_um2,115345
rob_top,die_area_um2,116097
rob_top,excepted_endpoints,0
rob_top,exceptions,5
rob_top,hold_slack_ns,0.005029
rob_top,period_ns,0.853
rob_top,power_mw,137.88
rob_top,setup_slack_ns,0.015242
rob_top,synth_cells,33841
rob_top,timed_endpoints,127160
rob_top,wire_length_um,861658
