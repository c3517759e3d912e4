# Lane pins by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] { lappend names [get_name $port] }
  }
  if { ![llength $names] } { error "lane pins: no port matches $patterns" }
  return $names
}

proc edge_span { edge from to } {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# Requests and results face the centre channel (east edge)
set requests [port_names {req_*}]
set results [port_names {winner_*}]
set clocking [port_names {core_clk core_rst_n}]
set_io_pin_constraint -pin_names $requests -region [edge_span right [expr { 0.62 * $die_height }] [expr { 0.95 * $die_height }]]
set_io_pin_constraint -pin_names $clocking -region [edge_span right [expr { 0.56 * $die_height }] [expr { 0.60 * $die_height }]]
set_io_pin_constraint -pin_names $results -region [edge_span right [expr { 0.24 * $die_height }] [expr { 0.54 * $die_height }]]

# Table updates and read-back toward the shared slot (south edge, east of the macro row)
set updates [port_names {update_* slot_window* readback_* forced_slot}]
set_io_pin_constraint -pin_names $updates -region [edge_span bottom [expr { 0.80 * $die_width }] [expr { 0.99 * $die_width }]]

# Test pins at the south end of the east edge
set test [port_names {scan_* test_mode}]
set_io_pin_constraint -pin_names $test -region [edge_span right [expr { 0.03 * $die_height }] [expr { 0.20 * $die_height }]]

puts "lane pins: [llength $requests] requests, [llength $results] results, [llength $updates] update and read-back, [llength $test] test"
