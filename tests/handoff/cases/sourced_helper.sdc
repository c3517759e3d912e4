# Constraints that still source the sign-off helper
create_clock -name core_clk -period 667 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -max 235 [get_ports {req_valid}]
