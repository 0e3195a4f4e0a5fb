# Abovyan-MPE aggregation partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                      # twice the estimate of 24,000 per partition

[limits]
ir_drop_pct = 0.8                  # the partition's share of the tile's 3% per rail

[routing]
top_layer = "M6"                   # M1 to M6; every third M6 track stays free for the top
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]
