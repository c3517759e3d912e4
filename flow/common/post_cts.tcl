# Lane after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Re-read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]

# Netlist and arrival queries
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return {}
}

proc drives_flops { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" } { return 1 }
  }
  return 0
}

proc pin_arrival { inst pin } {
  set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
  if { $arrival eq "" || $arrival eq "INF" } { return inf }
  return $arrival
}

# Whether a buffer hangs on the free-running tree
proc on_ungated_tree { buffer } {
  # Walk up through buffers and inverters, and give up at a clock gate
  set net [[$buffer findITerm A] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } { return 0 }
    if { [llength [$net getBTerms]] } { return 1 }
    set driver [net_driver $net]
    if { $driver eq "" } { return 0 }
    set cell [[[$driver getInst] getMaster] getName]
    if { ![string match BUF* $cell] && ![string match INV* $cell] && ![string match HB* $cell] } { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Median clock arrival at the flops
proc flop_clock_median { } {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name==CLK"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" && $arrival ne "INF" } { lappend arrivals $arrival }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
}

# Feed each memory from above a leaf of the free-running tree
# The memories run on core_clk itself, not behind a clock gate. Each gets a buffer fed from
# the net above the nearest leaf at least 40 ps before the median flop, since most leaves drive
# clock gates that add their own delay, and further buffers in series bring it within 20 ps of
# the median. Hanging the memories on a leaf instead loads it with long wires and clocks them
# late, and tapping a trunk far away slows the trunk.
proc insert_clock_buffer { block master feed pin name x y } {
  set buffer [odb::dbInst_create $block $master "clkbuf_$name"]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  return $net
}

if { [info exists ::macro_clocks] } {
  estimate_parasitics -placement
  set target [flop_clock_median]
  puts [format "macro clocks: median flop clock arrival %.1f ps" $target]

  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || ![drives_flops $net] } { continue }
    set driver [net_driver $net]
    if { $driver eq "" } { continue }
    set buffer [$driver getInst]
    if { ![string match BUF* [[$buffer getMaster] getName]] } { continue }
    set input [$buffer findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } { continue }
    if { ![on_ungated_tree $buffer] } { continue }
    lappend leaves [list $buffer [pin_arrival $buffer Y]]
  }
  if { ![llength $leaves] } { error "macro clocks: no leaf buffer found" }

  # One strong cell for every memory clock buffer, so that each stage adds the same delay
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

  set index 0
  set inserted {}
  foreach pair $::macro_clocks {
    lassign $pair name source
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found px py

    # Nearest leaf at least 40 ps before the median, else the nearest one
    set best {}
    set best_cost inf
    foreach leaf $leaves {
      lassign $leaf buffer arrival
      lassign [$buffer getLocation] lx ly
      set distance [expr { abs($lx - $px) + abs($ly - $py) }]
      set cost [expr { $distance + ($arrival > $target - 40 ? 1e12 : 0) }]
      if { $cost < $best_cost } {
        set best $buffer
        set best_cost $cost
        set best_distance $distance
        set best_arrival $arrival
      }
    }

    # Buffer just above the memory's clock pin (top left corner), legalised below
    set feed [[$best findITerm A] getNet]
    set x [expr { int($px) }]
    set y [expr { [[$macro getBBox] yMax] + 2 * $dbu }]
    insert_clock_buffer $block $master $feed $pin "macro_$index" $x $y
    lappend inserted [list $name $pin $index $x $y]
    puts [format "macro clocks: %s fed from %s beside %s (%.1f um, leaf at %.1f ps)" \
      $name [$feed getName] [$best getName] [expr { $best_distance / double($dbu) }] $best_arrival]
    incr index
  }
  detailed_placement

  # Add buffers in series where a memory is still more than 20 ps early
  foreach entry $inserted {
    lassign $entry name pin index x y
    for { set stage 1 } { $stage <= 6 } { incr stage } {
      estimate_parasitics -placement
      set arrival [get_property [get_pins "$name/clk"] arrival_max_rise]
      if { $arrival >= $target - 20 } { break }
      insert_clock_buffer $block $master [$pin getNet] $pin "macro_${index}_$stage" $x $y
      detailed_placement
      puts [format "macro clocks: %s at %.1f ps, buffer %d added in series" $name $arrival $stage]
    }
  }
}

source [file join [file dirname [info script]] macro_clock_report.tcl]

estimate_parasitics -placement
report_macro_clocks

# Repair setup and hold against the built tree
repair_timing_helper

# Repair hold in scan shift as well, whose paths from each flop into the next scan input
# the functional mode leaves untimed
set ::SDC_MODE shift
read_sdc $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "shift mode:"
report_worst_slack -min
unset ::SDC_MODE
read_sdc $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]

# Legalise
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_macro_clocks
report_worst_slack -max
report_worst_slack -min
report_tns
