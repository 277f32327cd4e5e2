# Emmerich-CE crypto tile, top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 20000                      # twice the top's own estimate of 10,000 cells

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25                   # 800 MHz
uncertainty_ns = [0.010, 0.035]    # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.port]]                    # ingress stream: data, sideband, valid in; credit return out
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # egress stream: data, sideband, valid out; returning credit in
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # reset and scan ports in functional mode
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # every port in scan shift
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% budget; each partition has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]                           # sustained tile throughput on the workload run
figure = "bench_block_interval_cycles"
max = 10.0

[[goal]]                           # outline at RTL freeze: four engines, dispatch, the south strip and 12 um channels
figure = "die_area_um2"            # come to about 439 x 292 um (128,300 um2) at 3:2; 2% for rounding
max = 131000

[[goal]]                           # a rectangle of about 3:2 with the long side south
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.425
max = 1.575
