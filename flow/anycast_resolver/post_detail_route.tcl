# Top after detailed routing

# Repair the last misses on extracted parasitics, where the layout tool has a command for it
if { [info exists ::env(TOP_POST_DETAIL_ROUTE_HOOK)] && $::env(TOP_POST_DETAIL_ROUTE_HOOK) ne "" } {
  source $::env(TOP_POST_DETAIL_ROUTE_HOOK)
} else {
  puts "post detail route: no repair of the layout tool given, the routed layout is kept"
}

# Then repair under the crosstalk bound
source $::env(FLOW_COMMON)/bound_repair.tcl
report_worst_slack -max
report_worst_slack -min
