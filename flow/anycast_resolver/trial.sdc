# Top constraints for placement trials

# Clocks
create_clock -name core_clk -period 667 [get_ports core_clk]
create_clock -name reg_clk -period 1334 [get_ports reg_clk]
create_clock -name sensor_ref_clk -period 20000 [get_ports sensor_ref_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The sensor reference is asynchronous to the other two, which share rising edges
set_clock_groups -asynchronous -group {core_clk reg_clk} -group {sensor_ref_clk}

# Drive and load of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Requests and results
set_input_delay 235 -clock core_clk [get_ports req_*]
set_output_delay 330 -clock core_clk [get_ports res_*]

# Register port and alarm
set_input_delay 600 -clock reg_clk [get_ports {reg_aw* reg_w* reg_b* reg_ar* reg_r*} -filter "direction == input"]
set_output_delay 600 -clock reg_clk [get_ports {reg_aw* reg_w* reg_b* reg_ar* reg_r* overtemp_alarm} -filter "direction == output"]

# Resets, scan and test pins at half the core period
set_input_delay 333 -clock core_clk [get_ports {core_rst_n scan_en test_mode scan_in*}]
set_input_delay 667 -clock reg_clk [get_ports reg_rst_n]
set_output_delay 333 -clock core_clk [get_ports scan_out*]

# Functional mode holds the test pins low
set_case_analysis 0 [get_ports {test_mode scan_en}]
