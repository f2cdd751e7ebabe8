name,figure,value
rob_slice,bench_beat_rate_pct,100
rob_slice,bench_cycles,8112
rob_slice,bench_header_rate_pct,100
rob_slice,cell_area_um2,6413.16
rob_slice,core_area_um2,13727.5
rob_slice,die_area_um2,13984.4
rob_slice,excepted_endpoints,3897
rob_slice,exceptions,11
rob_slice,hold_slack_ns,0.00534
rob_slice,max_delays_ns,7.74732
rob_slice,period_ns,0.853
rob_slice,power_mw,23.9125
rob_slice,setup_slack_ns,0.034913
rob_slice,synth_cells,27901
rob_slice,timed_endpoints,72088
rob_slice,wire_length_um,468217
rob_top,bench_beat_rate_pct,100
rob_top,bench_cycles,8112
rob_top,bench_header_rate_pct,100
rob_top,cell_area_um2,10069.3
rob_top,core_area_um2,115345
rob_top,die_area_um2,116097
rob_top,excepted_endpoints,0
rob_top,exceptions,5
rob_top,hold_slack_ns,0.005154
rob_top,period_ns,0.853
rob_top,power_mw,138.682
rob_top,setup_slack_ns,0.052135
rob_top,synth_cells,33841
rob_top,timed_endpoints,127394
rob_top,wire_length_um,880247
