# Lane after global route

# Repair slew and load on the test controls' nets
# Case analysis makes scan_en and test_mode constants, so the repairs so far left their buffer
# trees untimed, yet sign-off still checks their slew.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# Restore the functional constraints
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
