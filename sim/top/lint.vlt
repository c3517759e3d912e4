`verilator_config

// Address bits 1:0 of the register port are ignored by definition
lint_off -rule UNUSEDSIGNAL -file "*anycast_resolver.sv" -match "*reg_awaddr*"
lint_off -rule UNUSEDSIGNAL -file "*anycast_resolver.sv" -match "*reg_araddr*"

// The sensor is a black box, and its behavioural view is not synthesized
lint_off -file "*views/thermal_sensor/*"

// Only the register domain uses the early release of its reset synchronizer
lint_off -rule PINCONNECTEMPTY -file "*anycast_resolver.sv" -match "*reset_n_next*"
