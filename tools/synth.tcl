# Synthesis with gatesyn

proc var { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

proc need { name } {
  set value [var $name]
  if { $value eq "" } { error "synthesis needs $name" }
  return $value
}

set design [need DESIGN_NAME]
set out_dir [need SYNTH_OUT_DIR]
file mkdir $out_dir
puts "synthesis of $design into $out_dir"

set_thread_count [var SYNTH_THREADS 8]

# Read the cells, then the macros
# The first library sets the time unit, so a macro's view in ns must come last.
read_liberty -dont_use [need SYNTH_DONT_USE] {*}[need SYNTH_LIBS] {*}[var SYNTH_MACRO_LIBS]
read_lef {*}[need SYNTH_LEFS]

# Keep every register of the RTL and its polarity
# Constant or equal registers would else be joined, which the register check of sign-off can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Read the RTL
set rtl_args [list -top $design -ignore_assertions]
foreach dir [var SYNTH_INCLUDE_DIRS] { lappend rtl_args -include $dir }
foreach parameter [var SYNTH_PARAMETERS] { lappend rtl_args -parameter $parameter }
foreach module [var SYNTH_BLACKBOXES] { lappend rtl_args -blackbox $module }
read_rtl {*}$rtl_args {*}[need SYNTH_FILES]
link_design $design

# Keep the instantiated clock gates
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates instantiated: [llength $gates]"
if { [llength $gates] } { set_dont_touch $gates }

# The constraints may source helpers from other folders
set sdc_args {}
foreach dir [var SYNTH_SDC_DIRS] { lappend sdc_args -read_dir $dir }
read_sdc {*}$sdc_args [need SYNTH_SDC]

synthesize -effort [var SYNTH_EFFORT medium]

# Write the netlist and its reports
write_netlist $out_dir/$design.v
write_register_record $out_dir/$design.registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt
puts "wrote $out_dir/$design.v"
