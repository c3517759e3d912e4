# Memory clock report

# Clock arrival and slew at every memory against the flops
proc report_macro_clocks { } {
  set flop_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "name==CLK"]
  set lowest inf
  set highest -inf
  foreach pin $flop_pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || $arrival eq "INF" } { continue }
    set lowest [expr { min($lowest, $arrival) }]
    set highest [expr { max($highest, $arrival) }]
  }
  puts [format "macro clocks: flops %.1f to %.1f ps" $lowest $highest]
  foreach pin [get_pins -hierarchical */clk -filter "is_clock==1"] {
    if { ![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] } { continue }
    puts [format "macro clocks: %s arrival %.1f ps, slew %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}

# Worst hold slack into the memories' data, address and enable pins
proc report_macro_hold { } {
  set inputs {}
  foreach clock_pin [get_pins -hierarchical */clk -filter "is_clock==1"] {
    set cell [get_cells -of_objects $clock_pin]
    if { ![string match fakeram* [get_property $cell ref_name]] } { continue }
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if { [get_name $pin] ne "clk" } { lappend inputs $pin }
    }
  }
  if { ![llength $inputs] } { error "macro clocks: no memory input found" }
  report_checks -path_delay min -to $inputs -format end -digits 1
}
