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
fde_rx_1250,bench_cycles,17167
fde_rx_1250,bench_header_latency_cycles,14
fde_rx_1250,bench_loop_latency_cycles,7
fde_rx_1250,bench_symbols_per_cycle,2
fde_rx_1250,cell_area_um2,10891.7
fde_rx_1250,core_area_um2,23123.6
fde_rx_1250,die_area_um2,23803.5
fde_rx_1250,excepted_endpoints,1384
fde_rx_1250,exceptions,28
fde_rx_1250,hold_slack_ns,0.01237
fde_rx_1250,max_delays_ns,16.28
fde_rx_1250,multicycles,3
fde_rx_1250,period_ns,0.8
fde_rx_1250,power_mw,71.3882
fde_rx_1250,setup_slack_ns,0.023161
fde_rx_1250,synth_cells,60556
fde_rx_1250,timed_endpoints,51142
fde_rx_1250,wire_length_um,347776
fde_rx_1250b,bench_cycles,17167
fde_rx_1250b,bench_header_latency_cycles,14
fde_rx_1250b,bench_loop_latency_cycles,7
fde_rx_1250b,bench_symbols_per_cycle,2
fde_rx_1250b,cell_area_um2,11166.1
fde_rx_1250b,core_area_um2,23123.6
fde_rx_1250b,die_area_um2,23803.5
fde_rx_1250b,excepted_endpoints,1382
fde_rx_1250b,exceptions,28
fde_rx_1250b,hold_slack_ns,0.015401
fde_rx_1250b,max_delays_ns,16.28
fde_rx_1250b,multicycles,3
fde_rx_1250b,period_ns,0.8
fde_rx_1250b,power_mw,71.5132
fde_rx_1250b,setup_slack_ns,0.018746
fde_rx_1250b,synth_cells,61201
fde_rx_1250b,timed_endpoints,51430
fde_rx_1250b,wire_length_um,351305
fde_rx_1250c,bench_cycles,17167
fde_rx_1250c,bench_header_latency_cycles,14
fde_rx_1250c,bench_loop_latency_cycles,7
fde_rx_1250c,bench_symbols_per_cycle,2
fde_rx_1250c,cell_area_um2,11192.7
fde_rx_1250c,core_area_um2,23123.6
fde_rx_1250c,die_area_um2,23803.5
fde_rx_1250c,excepted_endpoints,1406
fde_rx_1250c,exceptions,28
fde_rx_1250c,hold_slack_ns,0.016856
fde_rx_1250c,max_delays_ns,16.28
fde_rx_1250c,multicycles,3
fde_rx_1250c,period_ns,0.8
fde_rx_1250c,power_mw,71.6501
fde_rx_1250c,setup_slack_ns,0.023556
fde_rx_1250c,synth_cells,60985
fde_rx_1250c,timed_endpoints,51430
fde_rx_1250c,wire_length_um,347120
fde_rx_1250d,bench_cycles,17167
fde_rx_1250d,bench_header_latency_cycles,14
fde_rx_1250d,bench_loop_latency_cycles,7
fde_rx_1250d,bench_symbols_per_cycle,2
fde_rx_1250d,cell_area_um2,11223.8
fde_rx_1250d,core_area_um2,23123.6
fde_rx_1250d,die_area_um2,23803.5
fde_rx_1250d,excepted_endpoints,26620
fde_rx_1250d,exceptions,27
fde_rx_1250d,hold_slack_ns,0.012331
fde_rx_1250d,max_delays_ns,16.28
fde_rx_1250d,multicycles,3
fde_rx_1250d,period_ns,0.8
fde_rx_1250d,power_mw,70.5202
fde_rx_1250d,setup_slack_ns,0.029102
fde_rx_1250d,synth_cells,60831
fde_rx_1250d,timed_endpoints,64094
fde_rx_1250d,wire_length_um,345080
fde_rx_1250e,bench_cycles,17167
fde_rx_1250e,bench_header_latency_cycles,14
fde_rx_1250e,bench_loop_latency_cycles,7
fde_rx_1250e,bench_symbols_per_cycle,2
fde_rx_1250e,cell_area_um2,11217.9
fde_rx_1250e,core_area_um2,23123.6
fde_rx_1250e,die_area_um2,23803.5
fde_rx_1250e,excepted_endpoints,26678
fde_rx_1250e,exceptions,27
fde_rx_1250e,hold_slack_ns,0.014511
fde_rx_1250e,max_delays_ns,16.28
fde_rx_1250e,multicycles,3
fde_rx_1250e,period_ns,0.8
fde_rx_1250e,power_mw,70.6914
fde_rx_1250e,setup_slack_ns,0.029649
fde_rx_1250e,synth_cells,61781
fde_rx_1250e,timed_endpoints,64254
fde_rx_1250e,wire_length_um,353050
fde_rx_1250f,bench_cycles,17167
fde_rx_1250f,bench_header_latency_cycles,14
fde_rx_1250f,bench_loop_latency_cycles,7
fde_rx_1250f,bench_symbols_per_cycle,2
fde_rx_1250f,cell_area_um2,11269.8
fde_rx_1250f,core_area_um2,23123.6
fde_rx_1250f,die_area_um2,23803.5
fde_rx_1250f,excepted_endpoints,26754
fde_rx_1250f,exceptions,27
fde_rx_1250f,hold_slack_ns,0.015906
fde_rx_1250f,max_delays_ns,16.28
fde_rx_1250f,multicycles,3
fde_rx_1250f,period_ns,0.8
fde_rx_1250f,power_mw,70.4046
fde_rx_1250f,setup_slack_ns,0.025494
fde_rx_1250f,synth_cells,61859
fde_rx_1250f,timed_endpoints,64409
fde_rx_1250f,wire_length_um,354435
fde_rx_1250g,bench_cycles,17167
fde_rx_1250g,bench_header_latency_cycles,14
fde_rx_1250g,bench_loop_latency_cycles,7
fde_rx_1250g,bench_symbols_per_cycle,2
fde_rx_1250g,cell_area_um2,11316.1
fde_rx_1250g,core_area_um2,23123.6
fde_rx_1250g,die_area_um2,23803.5
fde_rx_1250g,excepted_endpoints,26758
fde_rx_1250g,exceptions,27
fde_rx_1250g,hold_slack_ns,0.012856
fde_rx_1250g,max_delays_ns,16.28
fde_rx_1250g,multicycles,3
fde_rx_1250g,period_ns,0.8
fde_rx_1250g,power_mw,70.715
fde_rx_1250g,setup_slack_ns,0.020886
fde_rx_1250g,synth_cells,60955
fde_rx_1250g,timed_endpoints,64409
fde_rx_1250g,wire_length_um,352498
fde_rx_1250h,bench_cycles,17167
fde_rx_1250h,bench_header_latency_cycles,14
fde_rx_1250h,bench_loop_latency_cycles,7
fde_rx_1250h,bench_symbols_per_cycle,2
fde_rx_1250h,cell_area_um2,11353.8
fde_rx_1250h,core_area_um2,23123.6
fde_rx_1250h,die_area_um2,23803.5
fde_rx_1250h,excepted_endpoints,26856
fde_rx_1250h,exceptions,27
fde_rx_1250h,hold_slack_ns,0.009383
fde_rx_1250h,max_delays_ns,16.28
fde_rx_1250h,multicycles,3
fde_rx_1250h,period_ns,0.8
fde_rx_1250h,power_mw,70.7639
fde_rx_1250h,setup_slack_ns,0.01692
fde_rx_1250h,synth_cells,61370
fde_rx_1250h,timed_endpoints,64629
fde_rx_1250h,wire_length_um,359890
fde_rx_1250i,bench_cycles,17167
fde_rx_1250i,bench_header_latency_cycles,14
fde_rx_1250i,bench_loop_latency_cycles,7
fde_rx_1250i,bench_symbols_per_cycle,2
fde_rx_1250i,cell_area_um2,11309.7
fde_rx_1250i,core_area_um2,23123.6
fde_rx_1250i,die_area_um2,23803.5
fde_rx_1250i,excepted_endpoints,26922
fde_rx_1250i,exceptions,27
fde_rx_1250i,hold_slack_ns,0.014469
fde_rx_1250i,max_delays_ns,16.28
fde_rx_1250i,multicycles,3
fde_rx_1250i,period_ns,0.8
fde_rx_1250i,power_mw,70.6842
fde_rx_1250i,setup_slack_ns,0.007656
fde_rx_1250i,synth_cells,61432
fde_rx_1250i,timed_endpoints,64789
fde_rx_1250i,wire_length_um,359496
fde_rx_eco1,bench_cycles,17034
fde_rx_eco1,bench_header_latency_cycles,14
fde_rx_eco1,bench_loop_latency_cycles,7
fde_rx_eco1,bench_symbols_per_cycle,2
fde_rx_eco1,cell_area_um2,10803.6
fde_rx_eco1,core_area_um2,23123.6
fde_rx_eco1,die_area_um2,23803.5
fde_rx_eco1,excepted_endpoints,1410
fde_rx_eco1,exceptions,28
fde_rx_eco1,hold_slack_ns,0.013267
fde_rx_eco1,max_delays_ns,16.4222
fde_rx_eco1,multicycles,3
fde_rx_eco1,period_ns,0.888889
fde_rx_eco1,power_mw,64.0718
fde_rx_eco1,setup_slack_ns,0.012931
fde_rx_eco1,synth_cells,59789
fde_rx_eco1,timed_endpoints,51142
fde_rx_eco1,wire_length_um,362441
fde_rx_eco2,bench_cycles,17034
fde_rx_eco2,bench_header_latency_cycles,14
fde_rx_eco2,bench_loop_latency_cycles,7
fde_rx_eco2,bench_symbols_per_cycle,2
fde_rx_eco2,cell_area_um2,10942.2
fde_rx_eco2,core_area_um2,23123.6
fde_rx_eco2,die_area_um2,23803.5
fde_rx_eco2,excepted_endpoints,1410
fde_rx_eco2,exceptions,28
fde_rx_eco2,hold_slack_ns,0.010634
fde_rx_eco2,max_delays_ns,16.4222
fde_rx_eco2,multicycles,3
fde_rx_eco2,period_ns,0.888889
fde_rx_eco2,power_mw,64.2312
fde_rx_eco2,setup_slack_ns,0.007561
fde_rx_eco2,synth_cells,59485
fde_rx_eco2,timed_endpoints,51430
fde_rx_eco2,wire_length_um,377439
fde_rx_eco3,bench_cycles,17167
fde_rx_eco3,bench_header_latency_cycles,14
fde_rx_eco3,bench_loop_latency_cycles,7
fde_rx_eco3,bench_symbols_per_cycle,2
fde_rx_eco3,cell_area_um2,11166.1
fde_rx_eco3,core_area_um2,23123.6
fde_rx_eco3,die_area_um2,23803.5
fde_rx_eco3,excepted_endpoints,1382
fde_rx_eco3,exceptions,28
fde_rx_eco3,hold_slack_ns,0.01538
fde_rx_eco3,max_delays_ns,16.28
fde_rx_eco3,multicycles,3
fde_rx_eco3,period_ns,0.8
fde_rx_eco3,power_mw,71.5132
fde_rx_eco3,setup_slack_ns,0.018746
fde_rx_eco3,synth_cells,60985
fde_rx_eco3,timed_endpoints,51430
fde_rx_eco3,wire_length_um,351326
