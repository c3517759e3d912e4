# Top abstract views for integration

# One corner a session, so that the view carries only that corner's delays
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(VIEW_SPEF)

# Constraints without the ports' driving cell, which would be counted into every arc
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the Liberty view, and the LEF once
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}
