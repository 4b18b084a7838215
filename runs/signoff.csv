name,figure,value
fde_rx,bench_cycles,17034
fde_rx,bench_header_latency_cycles,14
fde_rx,bench_loop_latency_cycles,7
fde_rx,bench_symbols_per_cycle,2
fde_rx,cell_area_um2,10609.9
fde_rx,core_area_um2,23123.6
fde_rx,die_area_um2,23803.5
fde_rx,excepted_endpoints,1398
fde_rx,exceptions,28
fde_rx,hold_slack_ns,0.013483
fde_rx,max_delays_ns,16.4222
fde_rx,multicycles,3
fde_rx,period_ns,0.888889
fde_rx,power_mw,63.6374
fde_rx,setup_slack_ns,0.035769
fde_rx,synth_cells,58606
fde_rx,timed_endpoints,50646
fde_rx,wire_length_um,344258
