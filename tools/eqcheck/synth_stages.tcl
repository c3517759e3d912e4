# Synthesis with the inner stages kept

# Run the project's synthesis script unchanged, with -stages added to its one synthesize call.
# The stages guide the proof and leave the netlist as it is.
rename synthesize synthesize_plain
proc synthesize { args } {
  synthesize_plain {*}$args -stages $::env(EQCHECK_STAGES)
}
source [lindex $::argv 0]
