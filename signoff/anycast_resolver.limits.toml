# anycast_resolver: top level with the shared SRGB table, register port and thermal sensor
kind = "block"
kit = "asap7"

# twice the planned 27,000 cells of the top's own logic
cells = 54000

# core_clk and reg_clk come from one divider and share rising edges
related_clocks = [["core_clk", "reg_clk"]]

# 3% per rail in all, shared as 1% inside the lane and 2% at the top
[limits]
ir_drop_pct = 2.0

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed sensor power
[power]
macro_mw.thermal_sensor = 0.5

# core clock, 1.5 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.020]

# register port clock, core divided by two
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 1.334
uncertainty_ns = [0.008, 0.020]

# sensor reference, 50 MHz, asynchronous
[[timing.clock]]
name = ["sensor_ref_clk"]
modes = ["func"]
period_ns = 20.0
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

# requests from the abutting parser
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.235]

# results toward egress rewrite
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.330]

# register port and alarm
[[timing.port]]
name = ["reg_*", "overtemp_alarm"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# every other port in functional mode, such as scan pins
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# tester pins in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload, all eight pipelines busy
[[goal]]
figure = "bench_lookups_per_cycle"
min = 8.0

# request to result, core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 20

# bounding box of the L at RTL freeze, eight lane outlines and channels of 12 um or less
[[goal]]
figure = "die_area_um2"
max = 206560
