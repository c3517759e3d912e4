# Timing run on the hand-off views

set kind $::env(CHECK_KIND)
puts "check: session $kind $::env(CHECK_MODE) $::env(CHECK_CORNER)"

# Read the libraries and the netlists
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
if { $kind eq "flat" } { read_verilog $::env(CHECK_LANE_NETLIST) }
read_verilog $::env(CHECK_TOP_NETLIST)
link_design anycast_resolver

# Count the cells that no library or netlist gave
set unbound [get_cells -hierarchical -quiet -filter "liberty_cell == NULL && is_hierarchical == 0" *]
foreach cell [lrange $unbound 0 9] {
  puts "check: unbound [get_full_name $cell] ([get_property $cell ref_name])"
}
puts "check: unbound cells [llength $unbound]"

# Find the lanes, hierarchical in the flat run and by their Liberty view otherwise
set lanes {}
foreach cell [get_cells -quiet -filter "ref_name == resolver_lane" *] {
  set name [get_full_name $cell]
  lappend lanes $name
  if { $kind eq "flat" && ![get_property $cell is_hierarchical] } {
    puts "check: $name is not linked to the lane's netlist"
    puts "check: unbound cells 1"
  }
}
puts "check: lanes [llength $lanes] [join $lanes ,]"

# Read the parasitics of the top and of each lane
read_spef $::env(CHECK_TOP_SPEF)
if { $kind eq "flat" } {
  foreach lane $lanes { read_spef -path $lane $::env(CHECK_LANE_SPEF) }
}

# Read the hand-off constraints as they are
read_sdc $::env(CHECK_SDC)
puts "check: constraints read"

# Count the loaded nets whose driver has no parasitics
proc load_count {name} {
  set object [get_pins -quiet $name]
  if { $object eq "" } { set object [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $object]
  if { $net eq "" || $net eq "NULL" } { return 0 }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  return $loads
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
  if { [regexp {^\s+(\S+)$} $line -> name] } {
    set loads [load_count $name]
    if { $loads == 0 } {
      puts "check: no parasitics on $name, which drives nothing"
    } else {
      incr unannotated
      if { $unannotated <= 10 } { puts "check: unannotated $name ($loads loads)" }
    }
  }
}
puts "check: unannotated loaded nets $unannotated"

# Report the worst slack as information
puts [format "check: worst setup %.1f ps" [worst_slack -max]]
puts [format "check: worst hold %.1f ps" [worst_slack -min]]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts "check: done"
