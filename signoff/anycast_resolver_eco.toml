# anycast_resolver, release 1.1: sign-off of the ECO on the released top
include = ["signoff/anycast_resolver.limits.toml", "flow/anycast_resolver/power_sources.toml", "signoff/anycast_resolver_eco.frozen.toml"]
design = "designs/anycast_resolver_eco.json"

[files]
synth = "build/eco/synth/anycast_resolver.v"
def = "build/eco/final/anycast_resolver.def"
gds = "build/eco/final/anycast_resolver.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/anycast_resolver.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/anycast_resolver.sdc"]
vars = { SDC_MODE = "shift" }

# the lane, hardened and placed eight times
[[macro]]
name = "resolver_lane"
lef = "build/resolver_lane/views/resolver_lane.lef"
gds = "build/resolver_lane/views/resolver_lane.gds"
lib = { slow = "build/resolver_lane/views/resolver_lane_SS.lib", typical = "build/resolver_lane/views/resolver_lane_TT.lib", fast = "build/resolver_lane/views/resolver_lane_FF.lib" }

# memories inside the lanes, simulated by the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# the analog team's sensor, a black box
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

# lockup latches that the scan stitch puts where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches of the scan chains, one after each change of clock in a chain, transparent while the clock is low"

# byte offset of the register port's addresses
[[allow]]
what = "unread_input"
names = ["reg_araddr[0]", "reg_araddr[1]", "reg_awaddr[0]", "reg_awaddr[1]"]
reason = "the interface specification ignores bits [1:0] of every register address (Register port)"

# resets: asynchronous assertion, released through each domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each into the reset synchronizers of its domains"

# in scan shift test_mode bypasses the synchronizers, and the tester drives the resets on its clock
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers; the tester drives the resets synchronously at 10 ns"

# scan inputs into the lanes' chains, which the functional mode does not use
[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_lane*.scan_in*"]
modes = ["func"]
reason = "each scan input drives its lane's chain directly, and in the functional mode scan_en holds the lane's scan multiplexers on their data inputs, so no flop takes it"

# sensor handshake: toggles and the enable through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_interface.capture_request*", "u_sensor_interface.capture_ack*", "u_register_port.sensor_enable*"]
reason = "request and acknowledge toggles of the code handshake, and the sensor enable, each into bit_sync"

# the code and its select, held from the request toggle until the acknowledge returns
[[crossing]]
scheme = "qualified"
from = ["u_sensor_interface.result_code*", "u_sensor_interface.result_select*"]
reason = "held data of the toggle handshake, taken on reg_clk when the synchronized request differs from the acknowledge"


# ECO bounds from the trial extraction of the cones, 553 cells and 10 registers
# Added: the cones and registers with 15% for repair buffers. Removed: the 161 cells that the
# trial's sweep freed, with 10%. Nets: the nets whose pins the stage changes, about 1,000, with
# half again for neighbours that the router moves. Nothing released is moved or resized.
[[goal]]
figure = "cells_added"
max = 650

[[goal]]
figure = "cells_removed"
max = 180

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500
