name,figure,value
rob_slice,bench_beat_rate_pct,100
rob_slice,bench_cycles,8112
rob_slice,bench_header_rate_pct,100
rob_slice,cell_area_um2,6277.32
rob_slice,core_area_um2,13727.5
rob_slice,die_area_um2,13984.4
rob_slice,excepted_endpoints,3897
rob_slice,exceptions,11
rob_slice,hold_slack_ns,0.00527
rob_slice,max_delays_ns,7.74494
rob_slice,period_ns,0.853
rob_slice,power_mw,23.8992
rob_slice,setup_slack_ns,0.032508
rob_slice,synth_cells,27901
rob_slice,timed_endpoints,71881
rob_slice,wire_length_um,443700
