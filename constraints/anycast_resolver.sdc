# Anycast resolver top constraints

# Mode from the Tcl or environment variable SDC_MODE, func by default
if {[info exists ::SDC_MODE]} {
  set mode $::SDC_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "SDC_MODE must be func or shift, not $mode"
}

# Clocks
if {$mode eq "func"} {
  set core_period 667
  set reg_period 1334
  set sensor_period 20000
} else {
  set core_period 10000
  set reg_period 10000
  set sensor_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period -waveform [list 0 [expr {$reg_period / 2.0}]] [get_ports reg_clk]
create_clock -name sensor_ref_clk -period $sensor_period [get_ports sensor_ref_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
  # Keep scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # Keep test mode off, so the reset synchronizers are in use and the SRAM enables are free
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Set scan shift, so every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Set test mode, which bypasses the reset synchronizers and holds the SRAM enables low
  set_case_analysis 1 [get_ports test_mode]
}

# Port drive and load
# A timing view written from this file sets timing_views, because the driving cell would
# otherwise be counted into every arc of the view.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% in place of 5%, because their views are typical only. Their setup
# and hold checks both grow by 10%, since a smaller hold check would be optimistic.
if {[llength [get_lib_cells -quiet */fakeram*]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]
}

# Derate the sensor by 10% as well, because its data sheet gives one launch and one setup
# figure for every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */thermal_sensor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */thermal_sensor]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */thermal_sensor]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */thermal_sensor]

# Port groups
set request_inputs [get_ports {req_valid* req_label* req_hash* req_neighbor*}]
set result_outputs [get_ports {res_valid* res_drop* res_label* res_adjacency*}]
set register_inputs [get_ports {reg_awaddr* reg_awvalid reg_wdata* reg_wstrb* reg_wvalid reg_bready reg_araddr* reg_arvalid reg_rready}]
set register_outputs [get_ports {reg_awready reg_wready reg_bresp* reg_bvalid reg_arready reg_rdata* reg_rresp* reg_rvalid overtemp_alarm}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]

# Budget reference, the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference [at_mean_arrival reg_clk]

if {$mode eq "func"} {
  # Requests from the abutting parser
  set_input_delay {*}$core_reference -max 235 $request_inputs
  set_input_delay {*}$core_reference -min 0 $request_inputs

  # Results toward egress rewrite
  set_output_delay {*}$core_reference -max 330 $result_outputs
  set_output_delay {*}$core_reference -min 0 $result_outputs

  # Register port and alarm
  set_input_delay {*}$reg_reference -max 600 $register_inputs
  set_input_delay {*}$reg_reference -min 0 $register_inputs
  set_output_delay {*}$reg_reference -max 600 $register_outputs
  set_output_delay {*}$reg_reference -min 0 $register_outputs

  # Test pins, half of core_clk
  set_input_delay {*}$core_reference -max [expr {0.5 * $core_period}] $test_inputs
  set_input_delay {*}$core_reference -min 0 $test_inputs
  set_output_delay {*}$core_reference -max [expr {0.5 * $core_period}] $test_outputs
  set_output_delay {*}$core_reference -min 0 $test_outputs

  # Scan ports
  # Cut setup on scan_in and scan_out, which carry no data with scan_en at 0, as the
  # equivalence check proves against the RTL. The shift mode times them. Hold stays checked,
  # so that hold repair, which runs in this mode, also covers the chain ends.
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]

  # Resets
  # End each bound at the synchronizers' clear pins, the only clear pins in the design. A bound
  # without an end makes the timer take every pin without a load as an endpoint, and report the
  # unused address bits as unconstrained.
  set clear_pins [all_registers -async_pins]
  # core_rst_n only clears the first two flops of the core reset synchronizer, asynchronously,
  # and they release on core_clk. Bound the route to one core_clk cycle, so that both clear
  # together.
  set_max_delay 667 -ignore_clock_latency -from [get_ports core_rst_n] -to $clear_pins
  # Bound reg_rst_n to one reg_clk cycle, since it clears the register and sensor reset
  # synchronizers in the same way.
  set_max_delay 1334 -ignore_clock_latency -from [get_ports reg_rst_n] -to $clear_pins
  # Cut hold from the resets, because the synchronizers retime the release. A removal miss can
  # only make the first flop late by one cycle, which the reset sequence allows.
  set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

  # Sensor handshake between sensor_ref_clk and reg_clk
  # Bound the asynchronous paths to one reg_clk cycle. The request toggle passes a two-flop
  # synchronizer and the code is held until the acknowledge returns, so the code settles at
  # least one reg_clk cycle before the register domain takes it.
  set_max_delay $reg_period -ignore_clock_latency -from [get_clocks sensor_ref_clk] -to [get_clocks reg_clk]
  # Bound the sensor enable and the acknowledge toggle to one reg_clk cycle as well, to keep
  # the routes short. They pass two-flop synchronizers on sensor_ref_clk.
  set_max_delay $reg_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks sensor_ref_clk]
  # Cut hold both ways, since the synchronizers take any arrival.
  set_false_path -hold -from [get_clocks sensor_ref_clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks sensor_ref_clk]
} else {
  # Tester pins, 4 ns each way at 10 ns
  set core_side [concat $request_inputs $test_inputs [get_ports core_rst_n]]
  set reg_side [concat $register_inputs [get_ports reg_rst_n]]
  set_input_delay {*}$core_reference -max 4000 $core_side
  set_input_delay {*}$core_reference -min 0 $core_side
  set_input_delay {*}$reg_reference -max 4000 $reg_side
  set_input_delay {*}$reg_reference -min 0 $reg_side
  set_output_delay {*}$core_reference -max 4000 [concat $result_outputs $test_outputs]
  set_output_delay {*}$core_reference -min 0 [concat $result_outputs $test_outputs]
  set_output_delay {*}$reg_reference -max 4000 $register_outputs
  set_output_delay {*}$reg_reference -min 0 $register_outputs

  # Sensor handshake
  # Cut hold into the handshake's data pins, which carry nothing while every flop takes its
  # scan input. reg_clk and sensor_ref_clk stay asynchronous in the chip even where the tester
  # drives them in phase. The chains between the two domains pass lockup latches and stay timed.
  # Each list holds only pins that the other clock launches into.
  set sensor_side_data [get_pins {u_sensor_interface.u_enable_sync.first_stage*/D u_sensor_interface.u_ack_sync.first_stage*/D}]
  set register_side_data [get_pins {u_sensor_interface.temperature_*/D u_sensor_interface.voltage_*/D u_sensor_interface.u_request_sync.first_stage*/D}]
  set_false_path -hold -from [get_clocks reg_clk] -to $sensor_side_data
  set_false_path -hold -from [get_clocks sensor_ref_clk] -to $register_side_data
}
