name,figure,value
session_dispatch,bench_block_interval_cycles,9.979
session_dispatch,bench_cycles,13209
session_dispatch,cell_area_um2,5299.12
session_dispatch,core_area_um2,15312.5
session_dispatch,die_area_um2,15860.1
session_dispatch,excepted_endpoints,0
session_dispatch,exceptions,1
session_dispatch,hold_slack_ns,0.004164
session_dispatch,period_ns,1.25
session_dispatch,power_mw,38.299
session_dispatch,setup_slack_ns,0.057268
session_dispatch,synth_cells,20044
session_dispatch,timed_endpoints,42166
session_dispatch,wire_length_um,257397
