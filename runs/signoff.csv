name,figure,value
bpc_engine,bench_block_cycles,516
bpc_engine,cell_area_um2,3017.13
bpc_engine,core_area_um2,10050.2
bpc_engine,die_area_um2,10270.7
bpc_engine,excepted_endpoints,9982
bpc_engine,exceptions,5
bpc_engine,hold_slack_ns,0.007424
bpc_engine,max_delays_ns,11.25
bpc_engine,period_ns,1.25
bpc_engine,power_mw,50.4085
bpc_engine,setup_slack_ns,0.23023
bpc_engine,synth_cells,14935
bpc_engine,timed_endpoints,25701
bpc_engine,wire_length_um,123341
bpc_slice,bench_block_cycles,516
bpc_slice,cell_area_um2,5541.39
bpc_slice,core_area_um2,86893.9
bpc_slice,die_area_um2,88250.4
bpc_slice,excepted_endpoints,16644
bpc_slice,exceptions,9
bpc_slice,hold_slack_ns,0.008465
bpc_slice,max_delays_ns,11.25
bpc_slice,period_ns,1.25
bpc_slice,power_mw,218.771
bpc_slice,setup_slack_ns,0.097293
bpc_slice,synth_cells,16979
bpc_slice,timed_endpoints,43232
bpc_slice,wire_length_um,631559
