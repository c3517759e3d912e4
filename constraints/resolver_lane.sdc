# Resolver lane constraints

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

# Clock
if {$mode eq "func"} {
  set core_period 667
} else {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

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
  # Keep test mode off, so the SRAM enables are free
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Set scan shift, so every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Set test mode, which holds the SRAM enables low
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# Port budgets
# Every input comes from a register of the top and every output goes to one. The functional
# budgets follow from the wires of the top's floorplan (Port budgets, section Lane budgets),
# and the shift mode gives 4 ns each way at 10 ns.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set lane_inputs [all_inputs -no_clocks]
set lane_outputs [all_outputs]

if {$mode eq "func"} {
  set input_budget 320
  set output_budget 240
} else {
  set input_budget 4000
  set output_budget 4000
}
set_input_delay {*}$core_reference -max $input_budget $lane_inputs
set_input_delay {*}$core_reference -min 0 $lane_inputs
set_output_delay {*}$core_reference -max $output_budget $lane_outputs
set_output_delay {*}$core_reference -min 0 $lane_outputs
