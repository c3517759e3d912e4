# resolver_lane: sign-off of the hardened lane
include = "signoff/resolver_lane.limits.toml"
design = "designs/resolver_lane.json"

[files]
synth = "build/resolver_lane/synth/resolver_lane.v"
def = "build/resolver_lane/final/resolver_lane.def"
gds = "build/resolver_lane/final/resolver_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/resolver_lane.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/resolver_lane.sdc"]
vars = { SDC_MODE = "shift" }

# inputs from the top's registers, derived in the port budgets document
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.240]

# tester pins in scan shift, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the top's repeaters stand within about 20 um of each pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# memories, simulated by the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# the top's bench that tests the lane in place also holds the sensor
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor/thermal_sensor_SS.lib", typical = "views/thermal_sensor/thermal_sensor_TT.lib", fast = "views/thermal_sensor/thermal_sensor_FF.lib" }
model = ["views/thermal_sensor/thermal_sensor_stimulus.sv", "views/thermal_sensor/thermal_sensor.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the scan outputs"
