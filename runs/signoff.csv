name,figure,value
chan,bench_bins_per_cycle,1
chan,bench_mbist_cycles,5365
chan,cell_area_um2,8386.53
chan,core_area_um2,29262.6
chan,die_area_um2,30051.1
chan,excepted_endpoints,3674
chan,exceptions,16
chan,hold_slack_ns,0.002697
chan,max_delays_ns,0.941
chan,period_ns,0.941
chan,power_mw,138.194
chan,setup_slack_ns,0.061863
chan,synth_cells,45106
chan,timed_endpoints,66321
chan,wire_length_um,301927
