name,figure,value
snipe_ltssm,bench_rx_bits_per_cycle,512
snipe_ltssm,bench_rx_latency_cycles,6
snipe_ltssm,cell_area_um2,12867.8
snipe_ltssm,core_area_um2,25105.2
snipe_ltssm,die_area_um2,26335.1
snipe_ltssm,excepted_endpoints,58866
snipe_ltssm,exceptions,39
snipe_ltssm,hold_slack_ns,0.00796
snipe_ltssm,max_delays_ns,20.176
snipe_ltssm,period_ns,1.176
snipe_ltssm,power_mw,136.185
snipe_ltssm,setup_slack_ns,0.016742
snipe_ltssm,synth_cells,88980
snipe_ltssm,timed_endpoints,119711
snipe_ltssm,wire_length_um,614817
