# Top after the floorplan

# Swap the scan flops
source $::env(FLOW_COMMON)/scan_swap.tcl

# Apply the layout tool's own repair settings, where it has any
# They turn its crosstalk buffering off, price area against period and keep the port buffers.
# Without them the top missed timing by far at global route (run top-route-11).
if { [info exists ::env(TOP_POST_FLOORPLAN_HOOK)] && $::env(TOP_POST_FLOORPLAN_HOOK) ne "" } {
  source $::env(TOP_POST_FLOORPLAN_HOOK)
} else {
  puts "post floorplan: no settings of the layout tool given"
}
