# Port register skew of the routed layout
#
# The specification holds every register on a port path within 5% of its clock's period of
# the mean clock arrival over the clock's registers, at every corner. The tree builder
# balances all sinks alike, and a branch that it padded with a chain of small buffers can end
# a few ps outside that window once routed: on the layout of run top-crosstalk-05 four request
# registers on one leaf came 35.3 ps after the mean at SS (limit 33.35 ps), because their
# leaf hung below three BUFx2 in series whose input already arrived 30 to 50 ps after the
# other request leaves'.
#
# repair_port_skew times the routed layout on the flow's extraction and finds the port
# registers whose late clock arrival lies more than a share of the window after the mean, or
# whose early arrival lies more than another share before it. It first resizes buffers and
# inverters on their clock paths, trial by trial on the timer (resize_port_skew). For a late
# register that is still outside, it walks up the clock path to the nearest buffer that drives
# a single cell, and takes that buffer out where every port register of the branch then stays
# inside the aim on the early side, by the buffer's own delay. An early register's leaf buffer
# gets a delay buffer in front of it where its branch then stays inside on the late side.
# Arrivals are the late ones at the slow corner, with the mean of the same measure over every
# register of the clock, since the slow corner sets the window's worst case on this layout
# (TT and FF read 22.6 and 25.0 ps where SS read 35.3 ps, run release-1.2).

# Clock pins of the clock's edge-triggered registers, macros left out
proc port_skew_sinks { clock } {
  set sinks {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] } { continue }
    lappend sinks $pin
  }
  return $sinks
}

# Names of the registers on a port path: reached from an input port, or reaching an output
proc port_skew_port_registers {} {
  set names [dict create]
  set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni $clocks } { lappend inputs $port }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    # A reset synchronizer's asynchronous pins end no port path: its registers retime the
    # release. Sign-off's report of run release-1.2 lists no port register of sensor_ref_clk
    # in func, whose only registers behind a port are its reset synchronizer's.
    if { [regexp {/(RESETN|SETN)$} [get_full_name $pin]] } { continue }
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell ne "" } { dict set names [get_full_name $cell] 1 }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell ne "" } { dict set names [get_full_name $cell] 1 }
  }
  return $names
}

# Late arrival of each sink, and their mean
proc port_skew_arrivals { sinks } {
  set arrivals [dict create]
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } { continue }
    dict set arrivals [get_full_name $pin] $arrival
  }
  if { ![dict size $arrivals] } { error "port skew: no clock arrival at any register" }
  return $arrivals
}

proc port_skew_mean { arrivals } {
  expr { [tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals]) }
}

# The nearest buffer upstream of a clock pin that drives a single cell
proc port_skew_single_load_buffer { pin_name } {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if { $iterm eq "NULL" } { return "" }
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } { set driver $term }
    }
    if { $driver eq "" } { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^BUF} $master] } { return "" }
    set loads [expr { [llength [$net getITerms]] - 1 }]
    if { $loads == 1 && ![$inst isDoNotTouch] } { return [$inst getName] }
    set input [$inst findITerm A]
    if { $input eq "NULL" } { return "" }
    set net [$input getNet]
  }
  return ""
}

# Clock pins of the registers below a buffer
proc port_skew_branch { inst_name } {
  set pins {}
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $inst_name] findITerm Y] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } { continue }
      set inst [$term getInst]
      set output [$inst findITerm Y]
      if { [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend nets [$output getNet]
      } else {
        # The database escapes the brackets of bus names, which the timer's names have bare
        lappend pins [string map {\\ ""} "[$inst getName]/[[$term getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# The nearest buffer or inverter upstream of a clock pin
proc port_skew_leaf_driver { pin_name } {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { return "" }
  foreach term [[$iterm getNet] getITerms] {
    if { [$term isOutputSignal] } {
      set inst [$term getInst]
      if { [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } { return [$inst getName] }
    }
  }
  return ""
}

# Resize clock buffers above the port registers outside the aim
# Taking out a whole buffer moves a branch by that buffer's delay, which can overshoot the
# window's other side: on the layout of run top-resets-01 three request registers stayed at
# +16.3 to +23.2 ps, since their only removable buffers took 40.6 to 48.1 ps. Another size of a
# buffer or inverter on the register's clock path moves its branch by a part of that. For each
# port register outside the aim, worst first, every such cell from the leaf up to the first
# cell that is neither (a clock gate or the clock's source) is tried at every drive strength of
# its own function and threshold, and the timer reads the clock's arrivals after each trial.
# A trial is kept where every port register of the resized branch then lies within the aim,
# no port register outside the branch leaves the aim, and no clock pin of the branch or the
# cell's input gets a slew above the clock's largest before the repair; of those, the one with
# the fewest registers below it, then the most central branch. Where no trial meets that, the
# one that brings the register nearest the aim without taking its branch out of it on the other
# side is kept if it gains at least port_skew_size_gain ps. Cells marked dont_touch (the lane
# pins' drivers) are left alone.
set ::port_skew_size_gain 1.0
set ::port_skew_size_rounds 24

proc port_skew_is_sizable { master_name } {
  regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master_name
}

# Masters of the same function and threshold as a buffer or inverter, itself left out
proc port_skew_size_alternatives { master_name } {
  if { ![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master_name -> kind vt] } { return {} }
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if { $name eq $master_name } { continue }
      if { ![regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_${vt}\$" $name] } { continue }
      # The weakest sizes and those that synthesis may not use stay out of the clock tree
      if { [regexp {^(BUF|INV)x1f?_} $name] } { continue }
      lappend masters $master
    }
  }
  return $masters
}

# Buffers and inverters on a clock pin's path, leaf first
proc port_skew_clock_path { pin_name } {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if { $iterm eq "NULL" } { return {} }
  set net [$iterm getNet]
  set path {}
  while { $net ne "NULL" } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } { set driver $term }
    }
    if { $driver eq "" } { break }
    set inst [$driver getInst]
    if { ![port_skew_is_sizable [[$inst getMaster] getName]] } { break }
    lappend path $inst
    set input [$inst findITerm A]
    if { $input eq "NULL" } { break }
    set net [$input getNet]
  }
  return $path
}

proc port_skew_excess { deviation bound early_bound } {
  expr { max(0.0, $deviation - $bound, -$early_bound - $deviation) }
}

proc port_skew_largest_slew { pins } {
  set largest 0.0
  foreach pin $pins {
    set slew [get_property [get_pins $pin] slew_max]
    if { $slew ne "" && $slew ne "INF" && $slew > $largest } { set largest $slew }
  }
  return $largest
}

# Deviations of the port registers from the clock's mean, by pin
proc port_skew_deviations { sinks port_registers } {
  set arrivals [port_skew_arrivals $sinks]
  set mean [port_skew_mean $arrivals]
  set deviations [dict create]
  dict for {pin arrival} $arrivals {
    if { [dict exists $port_registers [file dirname $pin]] } { dict set deviations $pin [expr { $arrival - $mean }] }
  }
  return $deviations
}

proc resize_port_skew { clock share early_share port_registers } {
  set window [expr { 0.05 * [get_property [get_clocks $clock] period] }]
  set bound [expr { $share * $window }]
  set early_bound [expr { $early_share * $window }]
  set sinks [port_skew_sinks $clock]
  set slew_limit [port_skew_largest_slew $sinks]
  set deviations [port_skew_deviations $sinks $port_registers]
  puts [format "port skew: %s before resizing, port registers from %+.1f to %+.1f ps, clock slew up to %.1f ps" $clock \
    [tcl::mathfunc::min {*}[dict values $deviations]] [tcl::mathfunc::max {*}[dict values $deviations]] $slew_limit]
  set resized {}
  set given_up [dict create]
  for { set round 0 } { $round < $::port_skew_size_rounds } { incr round } {
    set deviations [port_skew_deviations $sinks $port_registers]
    # The worst port register outside the aim that is still worth a try
    set worst ""
    set worst_excess 0.0
    dict for {pin deviation} $deviations {
      set excess [port_skew_excess $deviation $bound $early_bound]
      if { $excess > $worst_excess && ![dict exists $given_up $pin] } { set worst $pin; set worst_excess $excess }
    }
    if { $worst eq "" } { break }
    set late [expr { [dict get $deviations $worst] > 0 }]
    set outside [dict create]
    dict for {pin deviation} $deviations {
      if { [port_skew_excess $deviation $bound $early_bound] > 0 } { dict set outside $pin 1 }
    }
    set best ""
    set best_key {}
    set partial ""
    set partial_excess $worst_excess
    foreach inst [port_skew_clock_path $worst] {
      if { [$inst isDoNotTouch] } { continue }
      set name [$inst getName]
      set branch [port_skew_branch $name]
      set branch_ports [lmap pin $branch { expr { [dict exists $deviations $pin] ? $pin : [continue] } }]
      set original [$inst getMaster]
      foreach master [port_skew_size_alternatives [$original getName]] {
        $inst swapMaster $master
        set trial [port_skew_deviations $sinks $port_registers]
        set slew [port_skew_largest_slew [concat $branch [list $name/A]]]
        $inst swapMaster $original
        if { $slew > $slew_limit } { continue }
        set inside 1
        set lowest 1e9
        set highest -1e9
        foreach pin $branch_ports {
          set deviation [dict get $trial $pin]
          if { [port_skew_excess $deviation $bound $early_bound] > 0 } { set inside 0 }
          set lowest [expr { min($lowest, $deviation) }]
          set highest [expr { max($highest, $deviation) }]
        }
        set others_kept 1
        dict for {pin deviation} $trial {
          if { [dict exists $outside $pin] || $pin in $branch_ports } { continue }
          if { [port_skew_excess $deviation $bound $early_bound] > 0 } { set others_kept 0; break }
        }
        if { !$others_kept } { continue }
        if { $inside } {
          set key [list [llength $branch] [expr { abs($lowest + $highest) }]]
          if { $best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
               ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1]) } {
            set best [list $inst $master [llength $branch] $lowest $highest]
            set best_key $key
          }
          continue
        }
        # Nearer the aim, with the branch kept inside it on the other side
        set excess [port_skew_excess [dict get $trial $worst] $bound $early_bound]
        set other_side [expr { $late ? ($lowest >= -$early_bound) : ($highest <= $bound) }]
        if { $other_side && $excess < $partial_excess } {
          set partial [list $inst $master [llength $branch] $lowest $highest]
          set partial_excess $excess
        }
      }
    }
    if { $best eq "" && $partial ne "" && $worst_excess - $partial_excess >= $::port_skew_size_gain } { set best $partial }
    if { $best eq "" } {
      puts [format "port skew: %s %+.1f ps, no size of a buffer above it brings it nearer the aim" $worst [dict get $deviations $worst]]
      dict set given_up $worst 1
      continue
    }
    lassign $best inst master count lowest highest
    puts [format "port skew: %s %+.1f ps, %s from %s to %s, its branch of %d registers then with port registers from %+.1f to %+.1f ps" \
      $worst [dict get $deviations $worst] [$inst getName] [[$inst getMaster] getName] [$master getName] $count $lowest $highest]
    $inst swapMaster $master
    lappend resized [$inst getName]
  }
  return [lsort -unique $resized]
}

# Bring the port registers outside the aim back into it
# share, early_share: the parts of the window (5% of the period) that the repair aims within
# after and before the mean, early_share equal to share unless given.
# A late register loses the nearest single-load buffer above it, where its branch's port
# registers then stay within the aim on the early side. An early register's leaf gets a
# delay buffer (port_skew_delay_cell) at its input, where its branch's port registers then
# stay within the aim on the late side, with the buffer counted at port_skew_delay_gain ps
# (a BUFx2 driving one buffer took 28 to 39 ps on the layout of run top-crosstalk-05).
set ::port_skew_delay_cell BUFx2_ASAP7_75t_R
set ::port_skew_delay_gain 40.0

# The caller legalizes and routes the changes.
proc repair_port_skew { clocks share { early_share "" } } {
  if { $early_share eq "" } { set early_share $share }
  set removed {}
  set delayed {}
  set resized {}
  set port_registers [port_skew_port_registers]
  foreach clock $clocks {
    set window [expr { 0.05 * [get_property [get_clocks $clock] period] }]
    set bound [expr { $share * $window }]
    set early_bound [expr { $early_share * $window }]
    set sinks [port_skew_sinks $clock]
    set resized [concat $resized [resize_port_skew $clock $share $early_share $port_registers]]
    set arrivals [port_skew_arrivals $sinks]
    set mean [port_skew_mean $arrivals]
    set ports [dict create]
    dict for {pin arrival} $arrivals {
      if { [dict exists $port_registers [file dirname $pin]] } { dict set ports $pin $arrival }
    }
    set deviations [lmap arrival [dict values $ports] { expr { $arrival - $mean } }]
    puts [format "port skew: %s, %d registers, %d on port paths, mean %.1f ps, from %+.1f to %+.1f ps (window %.2f ps, aim -%.2f to +%.2f ps)" \
      $clock [dict size $arrivals] [dict size $ports] $mean [tcl::mathfunc::min {*}$deviations] \
      [tcl::mathfunc::max {*}$deviations] $window $early_bound $bound]
    set tried [dict create]

    # Late registers, latest first
    foreach {pin arrival} [lsort -stride 2 -index 1 -real -decreasing $ports] {
      if { $arrival - $mean <= $bound } { break }
      set buffer [port_skew_single_load_buffer $pin]
      if { $buffer eq "" } {
        puts [format "port skew: %s %+.1f ps has no single-load buffer above it" $pin [expr { $arrival - $mean }]]
        continue
      }
      if { [dict exists $tried $buffer] } { continue }
      dict set tried $buffer 1
      set gain [expr { [get_property [get_pins $buffer/Y] arrival_max_rise] - [get_property [get_pins $buffer/A] arrival_max_rise] }]
      set branch [lmap sink [port_skew_branch $buffer] { expr { [dict exists $ports $sink] ? [dict get $ports $sink] : [continue] } }]
      set earliest [tcl::mathfunc::min {*}$branch]
      if { $earliest - $gain - $mean < -$early_bound } {
        puts [format "port skew: %s %+.1f ps kept, taking out %s (%.1f ps) would bring its branch to %+.1f ps" \
          $pin [expr { $arrival - $mean }] $buffer $gain [expr { $earliest - $gain - $mean }]]
        continue
      }
      puts [format "port skew: %s %+.1f ps, taking out %s (%s, %.1f ps), its branch then from %+.1f ps" \
        $pin [expr { $arrival - $mean }] $buffer [get_property [get_cells $buffer] ref_name] $gain \
        [expr { $earliest - $gain - $mean }]]
      lappend removed $buffer
    }

    # Early registers, earliest first
    foreach {pin arrival} [lsort -stride 2 -index 1 -real -increasing $ports] {
      if { $mean - $arrival <= $early_bound } { break }
      set leaf [port_skew_leaf_driver $pin]
      if { $leaf eq "" } {
        puts [format "port skew: %s %+.1f ps has no clock buffer to delay" $pin [expr { $arrival - $mean }]]
        continue
      }
      if { [dict exists $tried $leaf] } { continue }
      dict set tried $leaf 1
      set branch [lmap sink [port_skew_branch $leaf] { expr { [dict exists $ports $sink] ? [dict get $ports $sink] : [continue] } }]
      set latest [tcl::mathfunc::max {*}$branch]
      if { $latest + $::port_skew_delay_gain - $mean > $bound } {
        puts [format "port skew: %s %+.1f ps kept, a delay at %s would bring its branch to %+.1f ps" \
          $pin [expr { $arrival - $mean }] $leaf [expr { $latest + $::port_skew_delay_gain - $mean }]]
        continue
      }
      puts [format "port skew: %s %+.1f ps, delaying %s, its branch then up to %+.1f ps" \
        $pin [expr { $arrival - $mean }] $leaf [expr { $latest + $::port_skew_delay_gain - $mean }]]
      lappend delayed $leaf
    }
  }
  if { [llength $removed] } { remove_buffers {*}$removed }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach leaf $delayed {
    lassign [[$block findInst $leaf] getLocation] x y
    set cell [insert_buffer -buffer_cell $::port_skew_delay_cell -load_pins [get_pins $leaf/A] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name port_skew_delay -net_name port_skew_delay]
    [[[$block findInst [get_full_name $cell]] findITerm Y] getNet] setSigType CLOCK
  }
  puts "port skew: [llength $resized] buffers resized, [llength $removed] buffers taken out, [llength $delayed] leaves delayed"
  return [concat $resized $removed $delayed]
}
