name,figure,value
cipher_engine,bench_block_interval_cycles,9.979
cipher_engine,bench_cycles,13209
cipher_engine,bench_packet_block_interval_cycles,45.75
cipher_engine,bench_packet_block_interval_cycles_12_sessions,72.5
cipher_engine,bench_packet_key_loads,0
cipher_engine,bench_packet_key_loads_12_sessions,24
cipher_engine,cell_area_um2,4531.83
cipher_engine,core_area_um2,19984.6
cipher_engine,die_area_um2,20601.9
cipher_engine,excepted_endpoints,0
cipher_engine,exceptions,2
cipher_engine,hold_slack_ns,0.003445
cipher_engine,period_ns,1.111
cipher_engine,power_mw,41.9255
cipher_engine,setup_slack_ns,0.045182
cipher_engine,synth_cells,23718
cipher_engine,timed_endpoints,32681
cipher_engine,wire_length_um,295328
crypto_tile,bench_block_interval_cycles,9.979
crypto_tile,bench_cycles,13209
crypto_tile,bench_packet_block_interval_cycles,45.75
crypto_tile,bench_packet_block_interval_cycles_12_sessions,72.5
crypto_tile,bench_packet_key_loads,0
crypto_tile,bench_packet_key_loads_12_sessions,24
crypto_tile,cell_area_um2,2802.96
crypto_tile,core_area_um2,128420
crypto_tile,die_area_um2,128420
crypto_tile,die_aspect,1.50749
crypto_tile,excepted_endpoints,0
crypto_tile,exceptions,2
crypto_tile,hold_slack_ns,0.007
crypto_tile,period_ns,1.111
crypto_tile,power_mw,212.554
crypto_tile,setup_slack_ns,0.099825
crypto_tile,synth_cells,9372
crypto_tile,timed_endpoints,30364
crypto_tile,wire_length_um,328052
crypto_tile_1_5,bench_block_interval_cycles,9.979
crypto_tile_1_5,bench_cycles,13209
crypto_tile_1_5,bench_packet_block_interval_cycles,45.75
crypto_tile_1_5,bench_packet_block_interval_cycles_12_sessions,72.5
crypto_tile_1_5,bench_packet_key_loads,0
crypto_tile_1_5,bench_packet_key_loads_12_sessions,24
crypto_tile_1_5,cell_area_um2,2280.71
crypto_tile_1_5,core_area_um2,128420
crypto_tile_1_5,die_area_um2,128420
crypto_tile_1_5,die_aspect,1.50749
crypto_tile_1_5,excepted_endpoints,0
crypto_tile_1_5,exceptions,2
crypto_tile_1_5,hold_slack_ns,0.010897
crypto_tile_1_5,period_ns,1.111
crypto_tile_1_5,power_mw,213.911
crypto_tile_1_5,setup_slack_ns,0.112385
crypto_tile_1_5,synth_cells,7790
crypto_tile_1_5,timed_endpoints,24619
crypto_tile_1_5,wire_length_um,287923
crypto_tile_eco,bench_block_interval_cycles,9.979
crypto_tile_eco,bench_cycles,13209
crypto_tile_eco,cell_area_um2,2465.3
crypto_tile_eco,core_area_um2,128420
crypto_tile_eco,die_area_um2,128420
crypto_tile_eco,die_aspect,1.50749
crypto_tile_eco,excepted_endpoints,0
crypto_tile_eco,exceptions,1
crypto_tile_eco,hold_slack_ns,0.00621
crypto_tile_eco,period_ns,1.25
crypto_tile_eco,power_mw,198.803
crypto_tile_eco,setup_slack_ns,0.002741
crypto_tile_eco,synth_cells,7784
crypto_tile_eco,timed_endpoints,24789
crypto_tile_eco,wire_length_um,295822
crypto_tile_metal,bench_block_interval_cycles,9.979
crypto_tile_metal,bench_cycles,13209
crypto_tile_metal,cell_area_um2,2280.71
crypto_tile_metal,core_area_um2,128420
crypto_tile_metal,die_area_um2,128420
crypto_tile_metal,die_aspect,1.50749
crypto_tile_metal,excepted_endpoints,0
crypto_tile_metal,exceptions,2
crypto_tile_metal,hold_slack_ns,0.010897
crypto_tile_metal,period_ns,1.111
crypto_tile_metal,power_mw,213.911
crypto_tile_metal,setup_slack_ns,0.112384
crypto_tile_metal,synth_cells,7790
crypto_tile_metal,timed_endpoints,24619
crypto_tile_metal,wire_length_um,287929
session_dispatch,bench_block_interval_cycles,9.979
session_dispatch,bench_cycles,13209
session_dispatch,bench_packet_block_interval_cycles,45.75
session_dispatch,bench_packet_block_interval_cycles_12_sessions,72.5
session_dispatch,bench_packet_key_loads,0
session_dispatch,bench_packet_key_loads_12_sessions,24
session_dispatch,cell_area_um2,4875.58
session_dispatch,core_area_um2,15312.5
session_dispatch,die_area_um2,15860.1
session_dispatch,excepted_endpoints,0
session_dispatch,exceptions,2
session_dispatch,hold_slack_ns,0.00575
session_dispatch,period_ns,1.111
session_dispatch,power_mw,40.9749
session_dispatch,setup_slack_ns,0.01397
session_dispatch,synth_cells,20108
session_dispatch,timed_endpoints,42150
session_dispatch,wire_length_um,250527
session_dispatch_1_5,bench_block_interval_cycles,9.979
session_dispatch_1_5,bench_cycles,13209
session_dispatch_1_5,bench_packet_block_interval_cycles,45.75
session_dispatch_1_5,bench_packet_block_interval_cycles_12_sessions,72.5
session_dispatch_1_5,bench_packet_key_loads,0
session_dispatch_1_5,bench_packet_key_loads_12_sessions,24
session_dispatch_1_5,cell_area_um2,4823.5
session_dispatch_1_5,core_area_um2,15312.5
session_dispatch_1_5,die_area_um2,15860.1
session_dispatch_1_5,excepted_endpoints,0
session_dispatch_1_5,exceptions,2
session_dispatch_1_5,hold_slack_ns,0.004125
session_dispatch_1_5,period_ns,1.111
session_dispatch_1_5,power_mw,40.7834
session_dispatch_1_5,setup_slack_ns,0.014205
session_dispatch_1_5,synth_cells,20108
session_dispatch_1_5,timed_endpoints,42150
session_dispatch_1_5,wire_length_um,248245
session_dispatch_eco,bench_block_interval_cycles,9.979
session_dispatch_eco,bench_cycles,13209
session_dispatch_eco,cell_area_um2,4880.44
session_dispatch_eco,core_area_um2,15312.5
session_dispatch_eco,die_area_um2,15860.1
session_dispatch_eco,excepted_endpoints,0
session_dispatch_eco,exceptions,1
session_dispatch_eco,hold_slack_ns,0.002999
session_dispatch_eco,period_ns,1.25
session_dispatch_eco,power_mw,38.2327
session_dispatch_eco,setup_slack_ns,0.058771
session_dispatch_eco,synth_cells,20757
session_dispatch_eco,timed_endpoints,42166
session_dispatch_eco,wire_length_um,252822
session_dispatch_metal,bench_block_interval_cycles,9.979
session_dispatch_metal,bench_cycles,13209
session_dispatch_metal,cell_area_um2,4823.5
session_dispatch_metal,core_area_um2,15312.5
session_dispatch_metal,die_area_um2,15860.1
session_dispatch_metal,excepted_endpoints,0
session_dispatch_metal,exceptions,2
session_dispatch_metal,hold_slack_ns,0.004314
session_dispatch_metal,period_ns,1.111
session_dispatch_metal,power_mw,40.7833
session_dispatch_metal,setup_slack_ns,0.014206
session_dispatch_metal,synth_cells,20106
session_dispatch_metal,timed_endpoints,42150
session_dispatch_metal,wire_length_um,248152
