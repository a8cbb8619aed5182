name,figure,value
reuss_fec,bench_codewords_per_enabled_cycle,2
reuss_fec,bench_cycles,2529
reuss_fec,bench_latency_cycles,85
reuss_fec,bench_steady_end_ns,1127.7
reuss_fec,bench_steady_start_ns,161.354
reuss_fec,cell_area_um2,9244.86
reuss_fec,core_area_um2,33662.3
reuss_fec,die_area_um2,34475.9
reuss_fec,excepted_endpoints,676
reuss_fec,exceptions,18
reuss_fec,hold_slack_ns,0.000538
reuss_fec,latency_spread_cycles,0
reuss_fec,max_delays_ns,10.889
reuss_fec,period_ns,0.889
reuss_fec,power_mw,93.726
reuss_fec,setup_slack_ns,0.018255
reuss_fec,synth_cells,46217
reuss_fec,timed_endpoints,60623
reuss_fec,wire_length_um,541503
