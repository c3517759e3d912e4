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
  if { $sized } {
    detailed_placement
    check_placement
    detailed_route {*}$route_args
  }
  return $sized
}
