name,figure,value
irc,bench_passthru_latency,2
irc,bench_re_cycles,10.995
irc,bench_solve_cycles,57146
irc,cell_area_um2,18483.3
irc,core_area_um2,54164.8
irc,die_area_um2,56235.6
irc,excepted_endpoints,432
irc,exceptions,10
irc,hold_slack_ns,0.004688
irc,max_delays_ns,1
irc,period_ns,1.017
irc,power_mw,97.0381
irc,setup_slack_ns,0.017541
irc,synth_cells,117988
irc,timed_endpoints,67549
irc,wire_length_um,1.22901e+06
