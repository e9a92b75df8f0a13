name,figure,value
snipe_ltssm,bench_rx_bits_per_cycle,512
snipe_ltssm,bench_rx_latency_cycles,6
snipe_ltssm,cell_area_um2,12741.4
snipe_ltssm,core_area_um2,24866.6
snipe_ltssm,die_area_um2,26335.1
snipe_ltssm,excepted_endpoints,3248
snipe_ltssm,exceptions,34
snipe_ltssm,hold_slack_ns,0.008299
snipe_ltssm,max_delays_ns,12.176
snipe_ltssm,period_ns,1.176
snipe_ltssm,power_mw,135.854
snipe_ltssm,setup_slack_ns,0.016557
snipe_ltssm,synth_cells,87403
snipe_ltssm,timed_endpoints,90387
snipe_ltssm,wire_length_um,601318
