# Emmerich-CE cipher engine partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 46000                      # twice the engine estimate of 23,000 cells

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

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]                   # static IR assumption per macro instance
fakeram_256x128 = 3.0
fakeram7_64x256 = 3.0
fakeram_256x64 = 2.0

[[goal]]                           # outline at RTL freeze: 4,060 um2 of cells at 48%, six macros, halos and pin channels
figure = "die_area_um2"            # come to about 20,550 um2 with the core margin; 2% for row and site rounding
max = 21000
