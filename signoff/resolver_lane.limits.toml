# resolver_lane: one lookup partition, placed eight times in anycast_resolver
kind = "block"
kit = "asap7"

# twice the planned 34,000 cells per lane
cells = 68000

# 3% per rail in all, shared as 1% inside the lane and 2% at the top
[limits]
ir_drop_pct = 1.0

# partitions route on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# assumed macro power
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.5

# core clock, 1.5 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.020]

# scan shift, 100 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# any other clock, such as a virtual one
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# outline at RTL freeze, 63% utilization
[[goal]]
figure = "die_area_um2"
max = 14680
