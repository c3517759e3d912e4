# Top after detailed routing

# Repair the last misses on extracted parasitics, where the layout tool has a command for it
if { [info exists ::env(TOP_POST_DETAIL_ROUTE_HOOK)] && $::env(TOP_POST_DETAIL_ROUTE_HOOK) ne "" } {
  source $::env(TOP_POST_DETAIL_ROUTE_HOOK)
} else {
  puts "post detail route: no repair of the layout tool given, the routed layout is kept"
}

# Then repair under the crosstalk bound
source $::env(FLOW_COMMON)/bound_repair.tcl

# Repair limits and timing once more on the extracted parasitics
# The rounds under the bound repair timing only, and their last route left 12 pins up to
# 0.327 ns of slew against the limit of 0.32 ns at sign-off (run top-crosstalk-04).
if { [info exists ::env(TOP_POST_BOUND_REPAIR_HOOK)] && $::env(TOP_POST_BOUND_REPAIR_HOOK) ne "" } {
  source $::env(TOP_POST_BOUND_REPAIR_HOOK)
}
report_worst_slack -max
report_worst_slack -min
