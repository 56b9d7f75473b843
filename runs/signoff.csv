name,figure,value
chan,bench_bins_per_cycle,1
chan,bench_mbist_cycles,5365
chan,cell_area_um2,7887.3
chan,core_area_um2,29262.1
chan,die_area_um2,30051.7
chan,excepted_endpoints,3674
chan,exceptions,16
chan,hold_slack_ns,0.01101
chan,logic_clock_power_mw,24.0925
chan,max_delays_ns,0.941
chan,period_ns,0.941
chan,power_mw,134.641
chan,setup_slack_ns,0.054477
chan,synth_cells,46098
chan,timed_endpoints,67713
chan,wire_length_um,295933
