# Extraction with coupling capacitance kept, for the crosstalk bound
# Reads a final database and writes a SPEF whose coupling capacitors stand between the two
# nets, as the bound needs: the kit's pattern rules, neighbours searched 10 tracks wide, every
# coupling of 0.01 fF or more kept.

set odb $::env(XTALK_ODB)
set rules $::env(XTALK_RULES)
set spef $::env(XTALK_SPEF)

foreach path [list $odb $rules] {
  if { ![file readable $path] } { error "crosstalk extraction: cannot read $path" }
}
read_db $odb
puts "crosstalk extraction: [llength [[ord::get_db_block] getNets]] nets in [[ord::get_db_block] getName]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules -cc_model 10 -coupling_threshold 0.01
write_spef $spef
puts "crosstalk extraction: wrote $spef"
