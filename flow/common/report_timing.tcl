# Timing report of a saved stage at one corner

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(ODB)
source $::env(SET_RC_TCL)

# Wires from placement, from global routes or from the final extraction
if { [info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne "" } {
  read_spef $::env(TIMING_SPEF)
} elseif { [info exists ::env(TIMING_PARASITICS)] && $::env(TIMING_PARASITICS) eq "global_routing" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Read the constraints once the wires are known, since the port budgets count from the mean
# clock arrival that they give.
if { [info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) } { set ::clock_tree_built 1 }
read_sdc $::env(TIMING_SDC)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew input_pins} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
