name,figure,value
bpc_engine,bench_block_cycles,516
bpc_engine,cell_area_um2,3073.27
bpc_engine,core_area_um2,10412.6
bpc_engine,die_area_um2,10636.4
bpc_engine,excepted_endpoints,10126
bpc_engine,exceptions,5
bpc_engine,hold_slack_ns,0.01243
bpc_engine,max_delays_ns,11.25
bpc_engine,period_ns,1.25
bpc_engine,power_mw,50.5602
bpc_engine,setup_slack_ns,0.175596
bpc_engine,synth_cells,14935
bpc_engine,timed_endpoints,26055
bpc_engine,wire_length_um,128438
bpc_slice,bench_block_cycles,516
bpc_slice,cell_area_um2,4692.59
bpc_slice,core_area_um2,86893.9
bpc_slice,die_area_um2,88250.4
bpc_slice,excepted_endpoints,16644
bpc_slice,exceptions,9
bpc_slice,hold_slack_ns,0.011103
bpc_slice,max_delays_ns,11.25
bpc_slice,period_ns,1.25
bpc_slice,power_mw,219.161
bpc_slice,setup_slack_ns,0.187591
bpc_slice,synth_cells,16979
bpc_slice,timed_endpoints,43232
bpc_slice,wire_length_um,316893
