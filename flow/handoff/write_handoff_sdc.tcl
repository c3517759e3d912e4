# Resolved hand-off constraints

set mode $::env(SDC_MODE)
set corner $::env(HANDOFF_CORNER)
puts "handoff sdc: $::env(HANDOFF_DESIGN) $mode $corner"

# Read one corner's libraries, the final database and sign-off's parasitics
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints with the clock tree built, so that the port budgets resolve to a
# reference pin of this corner
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Record the slack that the written file must give again
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "handoff sdc: worst setup %.1f ps, hold %.1f ps" $setup $hold]
set record [open $::env(HANDOFF_SLACK) w]
puts $record [format "%.3f %.3f" $setup $hold]
close $record

# Write the constraints as the timer holds them
write_sdc -digits 6 $::env(HANDOFF_OUT)
puts "handoff sdc: wrote $::env(HANDOFF_OUT)"
