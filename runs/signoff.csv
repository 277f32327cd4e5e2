name,figure,value
cipher_engine,bench_block_interval_cycles,9.979
cipher_engine,bench_cycles,13209
cipher_engine,cell_area_um2,5235.49
cipher_engine,core_area_um2,19945.2
cipher_engine,die_area_um2,20568.4
cipher_engine,excepted_endpoints,0
cipher_engine,exceptions,1
cipher_engine,hold_slack_ns,0.010619
cipher_engine,period_ns,1.25
cipher_engine,power_mw,40.6614
cipher_engine,setup_slack_ns,-0.013343
cipher_engine,synth_cells,23734
cipher_engine,timed_endpoints,32697
cipher_engine,wire_length_um,361975
crypto_tile,bench_block_interval_cycles,9.979
crypto_tile,bench_cycles,13209
crypto_tile,cell_area_um2,2474.94
crypto_tile,core_area_um2,126137
crypto_tile,die_area_um2,126137
crypto_tile,excepted_endpoints,0
crypto_tile,exceptions,1
crypto_tile,hold_slack_ns,0.004311
crypto_tile,period_ns,1.25
crypto_tile,power_mw,204.6
crypto_tile,setup_slack_ns,0.191478
crypto_tile,synth_cells,7789
crypto_tile,timed_endpoints,24789
crypto_tile,wire_length_um,264510
session_dispatch,bench_block_interval_cycles,9.979
session_dispatch,bench_cycles,13209
session_dispatch,cell_area_um2,5550.42
session_dispatch,core_area_um2,15312.5
session_dispatch,die_area_um2,15860.1
session_dispatch,excepted_endpoints,0
session_dispatch,exceptions,1
session_dispatch,hold_slack_ns,0.013302
session_dispatch,period_ns,1.25
session_dispatch,power_mw,38.3593
session_dispatch,setup_slack_ns,0.012615
session_dispatch,synth_cells,20044
session_dispatch,timed_endpoints,42166
session_dispatch,wire_length_um,263477
