# Read-back of a hand-off SDC

set path $::env(HANDOFF_OUT)
puts "handoff sdc: reading back $path"

# Refuse a file that still needs sign-off's SDC procedures
set file [open $path]
set text [read $file]
close $file
set line_number 0
foreach line [split $text \n] {
  incr line_number
  if { [regexp {^\s*source\M} $line] || [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line] } {
    puts "handoff sdc: FAIL $path line $line_number needs the sign-off helper: $line"
    exit 1
  }
}

# Read the file into a fresh session, without the flow's variables
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
if { [catch { read_sdc $path } message] } {
  puts "handoff sdc: FAIL $path does not read back: $message"
  exit 1
}

# Compare the slack with the session that wrote the file
set record [open $::env(HANDOFF_SLACK)]
lassign [read $record] setup_written hold_written
close $record
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "handoff sdc: read back, worst setup %.1f ps, hold %.1f ps" $setup $hold]
if { abs($setup - $setup_written) > 0.05 || abs($hold - $hold_written) > 0.05 } {
  puts [format "handoff sdc: FAIL slack differs from the writing session (setup %.3f, hold %.3f)" $setup_written $hold_written]
  exit 1
}
puts "handoff sdc: $path reads back"
