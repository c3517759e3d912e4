# Liberty report for the views test

read_liberty $::env(QA_LIB)
report_units

set library [lindex [get_libs *] 0]
set cell [get_lib_cells [get_name $library]/$::env(QA_MASTER)]
puts "library [get_name $library]"
puts "area [get_property $cell area]"

# set the condition, which fails when the library lacks it
if {[info exists ::env(QA_CONDITION)]} {
  set_operating_conditions -library [get_name $library] $::env(QA_CONDITION)
  puts "condition $::env(QA_CONDITION)"
}

foreach pin [get_lib_pins [get_name $library]/$::env(QA_MASTER)/*] {
  if {[$pin is_bus] || [$pin is_bundle]} continue
  puts "pin [get_name $pin] [get_property $pin direction] [get_property $pin capacitance] [get_property $pin is_register_clock]"
}

# time the arcs in a wrapper with no load
if {[info exists ::env(QA_WRAPPER)]} {
  read_verilog $::env(QA_WRAPPER)
  link_design qa_wrapper
  set_load 0 [all_outputs]
  set pairs {}
  foreach arcset [$cell timing_arc_sets] {
    set pair [list [[$arcset from] name] [[$arcset to] name]]
    if {$pair ni $pairs} { lappend pairs $pair }
  }
  foreach pair $pairs {
    lassign $pair from to
    sta::redirect_string_begin
    report_edges -from [get_pins u_macro/$from] -to [get_pins u_macro/$to]
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+) -> (\S+) (.+)$} $line -> - - role]} continue
      if {[regexp {^\s*([\^v]) -> ([\^v]) (\S+):(\S+)} $line -> from_edge to_edge early late]} {
        puts "arc $from $to [string map {" " _} $role] $from_edge $to_edge $early $late"
      }
    }
  }
}
puts "end"
