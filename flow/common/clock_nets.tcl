# Nets of the clock network

# Write the nets with a pin at which the timer sees a clock, and return their count
proc write_clock_nets { path } {
  set out [open $path w]
  set count 0
  foreach net [get_nets -hierarchical *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [llength [get_property $pin clocks]] } {
        puts $out [get_full_name $net]
        incr count
        break
      }
    }
  }
  puts $out "end clock nets $count"
  close $out
  if { $count == 0 } { error "clock nets: the timer sees no clock on any net" }
  return $count
}
