name,figure,value
irc,bench_passthru_latency,2
irc,bench_re_cycles,10.995
irc,bench_solve_cycles,57146
irc,cell_area_um2,18606.5
irc,core_area_um2,54164.8
irc,die_area_um2,56235.6
irc,excepted_endpoints,436
irc,exceptions,10
irc,hold_slack_ns,0.005486
irc,max_delays_ns,1
irc,period_ns,1.017
irc,power_mw,97.0014
irc,setup_slack_ns,0.009653
irc,synth_cells,118894
irc,timed_endpoints,67675
irc,wire_length_um,1.2237e+06
