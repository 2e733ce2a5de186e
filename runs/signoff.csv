name,figure,value
bpc_engine,bench_block_cycles,516
bpc_engine,cell_area_um2,3109.29
bpc_engine,core_area_um2,10412.6
bpc_engine,die_area_um2,10636.4
bpc_engine,excepted_endpoints,10170
bpc_engine,exceptions,5
bpc_engine,hold_slack_ns,0.008892
bpc_engine,max_delays_ns,11.25
bpc_engine,period_ns,1.25
bpc_engine,power_mw,50.6031
bpc_engine,setup_slack_ns,0.133224
bpc_engine,synth_cells,15352
bpc_engine,timed_endpoints,26121
bpc_engine,wire_length_um,128239
bpc_engine-eco2,bench_block_cycles,516
bpc_engine-eco2,cell_area_um2,3109.29
bpc_engine-eco2,core_area_um2,10412.6
bpc_engine-eco2,die_area_um2,10636.4
bpc_engine-eco2,excepted_endpoints,10170
bpc_engine-eco2,exceptions,5
bpc_engine-eco2,hold_slack_ns,0.008892
bpc_engine-eco2,max_delays_ns,11.25
bpc_engine-eco2,period_ns,1.25
bpc_engine-eco2,power_mw,50.6032
bpc_engine-eco2,setup_slack_ns,0.132401
bpc_engine-eco2,synth_cells,14963
bpc_engine-eco2,timed_endpoints,26121
bpc_engine-eco2,wire_length_um,128282
bpc_engine-eco2-quad,bench_block_cycles,516
bpc_engine-eco2-quad,cell_area_um2,3117.19
bpc_engine-eco2-quad,core_area_um2,10405.6
bpc_engine-eco2-quad,die_area_um2,10636.2
bpc_engine-eco2-quad,excepted_endpoints,10170
bpc_engine-eco2-quad,exceptions,5
bpc_engine-eco2-quad,hold_slack_ns,0.009589
bpc_engine-eco2-quad,max_delays_ns,11.25
bpc_engine-eco2-quad,period_ns,1.25
bpc_engine-eco2-quad,power_mw,50.6057
bpc_engine-eco2-quad,setup_slack_ns,0.1835
bpc_engine-eco2-quad,synth_cells,14963
bpc_engine-eco2-quad,timed_endpoints,26121
bpc_engine-eco2-quad,wire_length_um,128005
bpc_engine-quad,bench_block_cycles,516
bpc_engine-quad,cell_area_um2,3117.19
bpc_engine-quad,core_area_um2,10405.6
bpc_engine-quad,die_area_um2,10636.2
bpc_engine-quad,excepted_endpoints,10170
bpc_engine-quad,exceptions,5
bpc_engine-quad,hold_slack_ns,0.009589
bpc_engine-quad,max_delays_ns,11.25
bpc_engine-quad,period_ns,1.25
bpc_engine-quad,power_mw,50.6056
bpc_engine-quad,setup_slack_ns,0.183663
bpc_engine-quad,synth_cells,15352
bpc_engine-quad,timed_endpoints,26121
bpc_engine-quad,wire_length_um,127951
bpc_slice,bench_block_cycles,516
bpc_slice,cell_area_um2,4624.78
bpc_slice,core_area_um2,86893.9
bpc_slice,die_area_um2,88250.4
bpc_slice,excepted_endpoints,16712
bpc_slice,exceptions,9
bpc_slice,hold_slack_ns,0.011235
bpc_slice,max_delays_ns,11.25
bpc_slice,period_ns,1.25
bpc_slice,power_mw,219.341
bpc_slice,setup_slack_ns,0.215409
bpc_slice,synth_cells,16979
bpc_slice,timed_endpoints,43334
bpc_slice,wire_length_um,308925
bpc_slice-eco1,bench_block_cycles,516
bpc_slice-eco1,cell_area_um2,4624.78
bpc_slice-eco1,core_area_um2,86893.9
bpc_slice-eco1,die_area_um2,88250.4
bpc_slice-eco1,excepted_endpoints,16712
bpc_slice-eco1,exceptions,9
bpc_slice-eco1,hold_slack_ns,0.011235
bpc_slice-eco1,max_delays_ns,11.25
bpc_slice-eco1,period_ns,1.25
bpc_slice-eco1,power_mw,219.341
bpc_slice-eco1,setup_slack_ns,0.216015
bpc_slice-eco1,synth_cells,16786
bpc_slice-eco1,timed_endpoints,43334
bpc_slice-eco1,wire_length_um,308992
bpc_slice-eco1-quad,bench_block_cycles,516
bpc_slice-eco1-quad,cell_area_um2,5523.62
bpc_slice-eco1-quad,core_area_um2,68612.3
bpc_slice-eco1-quad,die_area_um2,69818.4
bpc_slice-eco1-quad,excepted_endpoints,16740
bpc_slice-eco1-quad,exceptions,9
bpc_slice-eco1-quad,hold_slack_ns,0.00719
bpc_slice-eco1-quad,max_delays_ns,11.25
bpc_slice-eco1-quad,period_ns,1.25
bpc_slice-eco1-quad,power_mw,219.753
bpc_slice-eco1-quad,setup_slack_ns,0.043484
bpc_slice-eco1-quad,synth_cells,16786
bpc_slice-eco1-quad,timed_endpoints,43376
bpc_slice-eco1-quad,wire_length_um,487371
bpc_slice-eco2,bench_block_cycles,516
bpc_slice-eco2,cell_area_um2,4624.78
bpc_slice-eco2,core_area_um2,86893.9
bpc_slice-eco2,die_area_um2,88250.4
bpc_slice-eco2,excepted_endpoints,16712
bpc_slice-eco2,exceptions,9
bpc_slice-eco2,hold_slack_ns,0.011235
bpc_slice-eco2,max_delays_ns,11.25
bpc_slice-eco2,period_ns,1.25
bpc_slice-eco2,power_mw,219.341
bpc_slice-eco2,setup_slack_ns,0.216015
bpc_slice-eco2,synth_cells,16786
bpc_slice-eco2,timed_endpoints,43334
bpc_slice-eco2,wire_length_um,308992
bpc_slice-eco2-quad,bench_block_cycles,516
bpc_slice-eco2-quad,cell_area_um2,5523.62
bpc_slice-eco2-quad,core_area_um2,68612.3
bpc_slice-eco2-quad,die_area_um2,69818.4
bpc_slice-eco2-quad,excepted_endpoints,16740
bpc_slice-eco2-quad,exceptions,9
bpc_slice-eco2-quad,hold_slack_ns,0.00719
bpc_slice-eco2-quad,max_delays_ns,11.25
bpc_slice-eco2-quad,period_ns,1.25
bpc_slice-eco2-quad,power_mw,219.753
bpc_slice-eco2-quad,setup_slack_ns,0.043484
bpc_slice-eco2-quad,synth_cells,16786
bpc_slice-eco2-quad,timed_endpoints,43376
bpc_slice-eco2-quad,wire_length_um,487371
bpc_slice-quad,bench_block_cycles,516
bpc_slice-quad,cell_area_um2,5523.62
bpc_slice-quad,core_area_um2,68612.3
bpc_slice-quad,die_area_um2,69818.4
bpc_slice-quad,excepted_endpoints,16740
bpc_slice-quad,exceptions,9
bpc_slice-quad,hold_slack_ns,0.00719
bpc_slice-quad,max_delays_ns,11.25
bpc_slice-quad,period_ns,1.25
bpc_slice-quad,power_mw,219.753
bpc_slice-quad,setup_slack_ns,0.043484
bpc_slice-quad,synth_cells,16979
bpc_slice-quad,timed_endpoints,43376
bpc_slice-quad,wire_length_um,487278
