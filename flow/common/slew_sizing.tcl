# Drivers with their loads near the slew limit

# Size up the driver of each net whose worst load slew at the slow corner lies within
# SLEW_SIZING_MARGIN (a share of the limit) of the limit, to the next stronger cell of its
# family and threshold, then legalize and route. Repair leaves such nets where its own
# extraction reads a few percent less slew than sign-off's.
proc stronger_master { master } {
  if { ![regexp {^([A-Z]+[A-Za-z0-9]*?x)(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> family strength suffix flavour] } {
    return ""
  }
  set best ""
  set best_strength 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if { ![regexp {^([A-Z]+[A-Za-z0-9]*?x)(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> other_family other_strength other_suffix other_flavour] } {
        continue
      }
      if { $other_family ne $family || $other_flavour ne $flavour || $other_strength <= $strength } { continue }
      if { $best eq "" || $other_strength < $best_strength } {
        set best $name
        set best_strength $other_strength
      }
    }
  }
  return $best
}

proc size_slow_drivers { limit margin route_args } {
  set threshold [expr { $limit * (1.0 - $margin) }]
  set sized 0
  foreach net [get_nets -hierarchical *] {
    set worst 0.0
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] eq "output" } {
        set driver $pin
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew ne "" && $slew > $worst } { set worst $slew }
    }
    if { $driver eq "" || $worst < $threshold } { continue }
    set cell [get_cells -of_objects $driver]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if { $inst eq "NULL" || [$inst isDoNotTouch] } { continue }
    set master [get_property $cell ref_name]
    set stronger [stronger_master $master]
    if { $stronger eq "" } {
      puts [format "slew sizing: %s (%s) drives %.1f ps of slew and has no stronger cell" [get_full_name $cell] $master $worst]
      continue
    }
    replace_cell $cell $stronger
    puts [format "slew sizing: %s %s -> %s, %.1f ps of slew at its loads" [get_full_name $cell] $master $stronger $worst]
    incr sized
  }
  return $sized
}

# Port registers clocked late

# Size up the clock driver of each register on a port path whose clock arrives later than the
# mean of those registers by more than SHARE of LIMIT. Sign-off holds them within 5% of the
# period of their mean at every corner.
proc size_late_port_clocks { limit share } {
  # Data ports only: clocks, resets, scan and test mode reach every register
  set other_ports [get_ports -quiet {core_clk reg_clk sensor_ref_clk core_rst_n reg_rst_n scan_en test_mode scan_in* scan_out*}]
  set inputs {}
  foreach port [all_inputs] {
    if { [lsearch -exact $other_ports $port] < 0 } { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { [lsearch -exact $other_ports $port] < 0 } { lappend outputs $port }
  }
  set cells [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell ne "" } { dict set cells [get_full_name $cell] 1 }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell ne "" } { dict set cells [get_full_name $cell] 1 }
  }
  set arrivals [dict create]
  foreach name [dict keys $cells] {
    set clock_pin [get_pins -quiet $name/CLK]
    if { $clock_pin eq "" } { continue }
    set arrival [get_property $clock_pin arrival_max_rise]
    if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } { continue }
    dict set arrivals $name $arrival
  }
  if { ![dict size $arrivals] } { return 0 }
  set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals]) }]
  set drivers [dict create]
  dict for { name arrival } $arrivals {
    if { $arrival - $mean <= $share * $limit } { continue }
    set net [get_nets -of_objects [get_pins $name/CLK]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $pin]] [format %.1f [expr { $arrival - $mean }]]
    }
  }
  set sized 0
  dict for { driver late } $drivers {
    set inst [[ord::get_db_block] findInst $driver]
    if { $inst eq "NULL" || [$inst isDoNotTouch] } { continue }
    set master [[$inst getMaster] getName]
    set stronger [stronger_master $master]
    if { $stronger eq "" } { continue }
    replace_cell [get_cells $driver] $stronger
    puts [format "port clock sizing: %s %s -> %s, a port register %s ps after the mean of %d" \
      $driver $master $stronger $late [dict size $arrivals]]
    incr sized
  }
  return $sized
}
