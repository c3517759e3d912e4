# Lane abstract views

# One corner a session, so that the view carries only that corner's delays
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints without the ports' driving cell, which would be counted into every arc
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Extract the routed wires
# A view for the top's layout under the crosstalk bound (VIEW_VARIANT d2c1 or d0c1) takes the
# coupled extraction with every data net's coupling doubled or removed. Sign-off and the
# hand-off take the plain views.
if { [info exists ::env(VIEW_VARIANT)] && $::env(VIEW_VARIANT) ne "" } {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -cc_model 10 -coupling_threshold 0.01
  write_spef $::env(VIEW_SPEF).coupled
  source $::env(FLOW_COMMON)/clock_nets.tcl
  write_clock_nets $::env(VIEW_SPEF).clock_nets
  set variant_dir [file dirname $::env(VIEW_SPEF)]/$::env(VIEW_NAME)
  file mkdir $variant_dir
  puts [exec $::env(PYTHON) $::env(BOUND_SPEF_SCRIPT) $::env(VIEW_SPEF).coupled $::env(VIEW_SPEF).clock_nets \
    $variant_dir --variants $::env(VIEW_VARIANT)]
  file rename -force $variant_dir/$::env(VIEW_VARIANT).spef $::env(VIEW_SPEF)
  file delete -force $::env(VIEW_SPEF).coupled $variant_dir
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEW_SPEF)
}
read_spef $::env(VIEW_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Memory clocks and hold into the memories
source $::env(FLOW_COMMON)/macro_clock_report.tcl
report_macro_clocks
report_macro_hold

# Write the Liberty view, and the LEF once
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}
