name,figure,value
waveney_pcs,bench_blocks_per_cycle,1.4201
waveney_pcs,bench_cycles,583304
waveney_pcs,bench_latency_cycles,25
waveney_pcs,bench_latency_spread_cycles,3
waveney_pcs,cell_area_um2,24388.5
waveney_pcs,core_area_um2,50286.5
waveney_pcs,die_area_um2,51265.9
waveney_pcs,die_aspect_ratio,1.24687
waveney_pcs,excepted_endpoints,326
waveney_pcs,exceptions,14
waveney_pcs,hold_slack_ns,0.002906
waveney_pcs,max_delays_ns,0.909
waveney_pcs,period_ns,0.909
waveney_pcs,power_mw,96.9254
waveney_pcs,setup_slack_ns,0.077404
waveney_pcs,synth_cells,145966
waveney_pcs,timed_endpoints,113055
waveney_pcs,wire_length_um,1.38958e+06
