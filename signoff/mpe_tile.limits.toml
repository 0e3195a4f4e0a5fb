# Abovyan-MPE tile top: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000                      # twice the top's estimate of 18,000

[limits]
ir_drop_pct = 2.2                  # the top's share of the tile's 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeram7_128x64 = 2.0 }

[timing]
max_delay_ns = 1.111               # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0                   # register port, 50 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.445]            # router links
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]             # register port
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_edges_per_kcycle"  # one edge message per cycle on evenly spread destinations
min = 1000

[[goal]]
figure = "bench_cycles_per_update" # one node update per 64 cycles
max = 64
