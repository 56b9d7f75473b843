name,figure,value
chan,bench_bins_per_cycle,1
chan,bench_mbist_cycles,5365
chan,cell_area_um2,7583.15
chan,core_area_um2,29262.1
chan,die_area_um2,30051.7
chan,excepted_endpoints,3674
chan,exceptions,16
chan,hold_slack_ns,0.010452
chan,logic_clock_power_mw,23.8345
chan,max_delays_ns,0.941
chan,period_ns,0.941
chan,power_mw,134.395
chan,setup_slack_ns,0.090151
chan,synth_cells,45106
chan,timed_endpoints,66321
chan,wire_length_um,295029
chan_eco,bench_bins_per_cycle,1
chan_eco,bench_mbist_cycles,5365
chan_eco,cell_area_um2,7586.54
chan_eco,core_area_um2,29262.1
chan_eco,die_area_um2,30051.7
chan_eco,excepted_endpoints,3674
chan_eco,exceptions,16
chan_eco,hold_slack_ns,0.010309
chan_eco,logic_clock_power_mw,23.8457
chan_eco,max_delays_ns,0.941
chan_eco,period_ns,0.941
chan_eco,power_mw,134.406
chan_eco,setup_slack_ns,0.029774
chan_eco,synth_cells,44600
chan_eco,timed_endpoints,66321
chan_eco,wire_length_um,295251
