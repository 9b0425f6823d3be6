name,figure,value
waveney_pcs,bench_blocks_per_cycle,1.4201
waveney_pcs,bench_cycles,296373
waveney_pcs,bench_latency_cycles,25
waveney_pcs,bench_latency_spread_cycles,0
waveney_pcs,bench_queue_deviation_max_cycles,2
waveney_pcs,bench_queue_deviation_min_cycles,-2
waveney_pcs,bench_raw_latency_max_cycles,27
waveney_pcs,bench_raw_latency_min_cycles,20
waveney_pcs,cell_area_um2,29652.3
waveney_pcs,core_area_um2,50286.5
waveney_pcs,die_area_um2,51265.9
waveney_pcs,die_aspect_ratio,1.24687
waveney_pcs,excepted_endpoints,354
waveney_pcs,exceptions,14
waveney_pcs,hold_slack_ns,0.009462
waveney_pcs,max_delays_ns,0.909
waveney_pcs,period_ns,0.909
waveney_pcs,power_mw,105.995
waveney_pcs,setup_slack_ns,0.040635
waveney_pcs,synth_cells,179549
waveney_pcs,timed_endpoints,133233
waveney_pcs,wire_length_um,1.52536e+06
waveney_pcs_eco1,bench_blocks_per_cycle,1.4201
waveney_pcs_eco1,bench_cycles,296373
waveney_pcs_eco1,bench_latency_cycles,25
waveney_pcs_eco1,bench_latency_spread_cycles,0
waveney_pcs_eco1,bench_queue_deviation_max_cycles,2
waveney_pcs_eco1,bench_queue_deviation_min_cycles,-2
waveney_pcs_eco1,bench_raw_latency_max_cycles,27
waveney_pcs_eco1,bench_raw_latency_min_cycles,20
waveney_pcs_eco1,cell_area_um2,29157.2
waveney_pcs_eco1,core_area_um2,50286.5
waveney_pcs_eco1,die_area_um2,51265.9
waveney_pcs_eco1,die_aspect_ratio,1.24687
waveney_pcs_eco1,excepted_endpoints,342
waveney_pcs_eco1,exceptions,14
waveney_pcs_eco1,hold_slack_ns,0.007894
waveney_pcs_eco1,max_delays_ns,0.909
waveney_pcs_eco1,period_ns,0.909
waveney_pcs_eco1,power_mw,106.357
waveney_pcs_eco1,setup_slack_ns,0.006259
waveney_pcs_eco1,synth_cells,173498
waveney_pcs_eco1,timed_endpoints,131787
waveney_pcs_eco1,wire_length_um,1.61043e+06
