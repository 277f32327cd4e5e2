# Emmerich-CE session dispatch partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 42000                      # twice the dispatch estimate of 21,000 cells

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
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]                   # static IR assumption per macro instance
fakeram_256x128 = 3.0
fakeram7_256x32 = 2.0
fakeregfile_64x64 = 2.0

[[goal]]                           # outline at RTL freeze: 4,150 um2 of cells at 54%, six macros, halos and pin channels
figure = "die_area_um2"            # come to 15,860 um2 with the core margin; 2% for row and site rounding
max = 16200
