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
source $::env(FLOW_COMMON)/slew_sizing.tcl

# Size up the clock drivers of port registers late against their mean
# The rounds under the bound and their routes moved four request-stage registers 35.3 ps after
# the port registers' mean at SS on the layout of run top-crosstalk-05, behind one BUFx2 leaf
# buffer, where sign-off allows 33.35 ps (5% of the period).
set sized [size_late_port_clocks 33.35 0.8]

unset_case_analysis [get_ports {scan_en test_mode}]
incr sized [size_slow_drivers 320 0.10 {}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
if { $sized } {
  detailed_placement
  check_placement
  detailed_route {*}[expr { [info exists ::all_args] ? $::all_args : {} }]
}
report_worst_slack -max
report_worst_slack -min
