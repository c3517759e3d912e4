# Top after detailed routing

# Repair the last misses on extracted parasitics, where the layout tool has a command for it
if { [info exists ::env(TOP_POST_DETAIL_ROUTE_HOOK)] && $::env(TOP_POST_DETAIL_ROUTE_HOOK) ne "" } {
  source $::env(TOP_POST_DETAIL_ROUTE_HOOK)
} else {
  puts "post detail route: no repair of the layout tool given, the routed layout is kept"
}

# Then repair under the crosstalk bound
source $::env(FLOW_COMMON)/bound_repair.tcl

# Size up the drivers whose loads lie near the slew limit, scan enable and test mode included
# The scan enable tree is repaired once, with its case analysis lifted, after the clock tree,
# and the rounds under the bound route it again unseen. Sign-off read 12 of its pins up to
# 0.327 ns of slew against the kit's 0.32 ns on the layout of run top-crosstalk-04.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(FLOW_COMMON)/slew_sizing.tcl
size_slow_drivers 320 0.10 [expr { [info exists ::all_args] ? $::all_args : {} }]
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max
report_worst_slack -min
