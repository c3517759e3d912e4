# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Re-read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]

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

# Median clock arrival at the flops
proc on_ungated_tree { buffer } {
  # Walk up through buffers and inverters; a clock gate on the way means a gated branch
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

proc flop_clock_median { } {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name==CLK"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" && $arrival ne "INF" } { lappend arrivals $arrival }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
}

# Give each memory a clock buffer of its own, fed from the net above a nearby leaf.
# A leaf buffer drives its flops from that net in one stage, so a buffer of the same cell
# that drives only the memory's clock pin lands the memory close to the flops. Of the leaves
# within reach, the one whose flops see the median arrival is taken, since the tree's depth
# varies by up to two levels. Hanging the memories on a leaf instead loads that leaf with
# long wires and clocks them late.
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
    # Take leaves of the free-running tree only, since the memories run on core_clk itself
    if { ![on_ungated_tree $buffer] } { continue }
    lappend leaves [list $buffer [pin_arrival $buffer Y]]
  }
  if { ![llength $leaves] } { error "macro clocks: no leaf buffer found" }

  set reach [expr { 30 * $dbu }]
  set index 0
  foreach pair $::macro_clocks {
    lassign $pair name source
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found px py

    # Leaves by distance, then the one within reach closest to the median arrival
    set ranked {}
    foreach leaf $leaves {
      lassign $leaf buffer arrival
      lassign [$buffer getLocation] lx ly
      lappend ranked [list $buffer $arrival [expr { abs($lx - $px) + abs($ly - $py) }]]
    }
    set ranked [lsort -real -index 2 $ranked]
    set limit [expr { max($reach, [lindex $ranked 0 2]) }]
    set best {}
    set best_error inf
    foreach candidate $ranked {
      lassign $candidate buffer arrival distance
      if { $distance > $limit } { break }
      set error [expr { abs($arrival - $target) }]
      if { $error < $best_error } {
        set best_error $error
        set best $buffer
        set best_distance $distance
      }
    }
    set feed [[$best findITerm A] getNet]

    # Buffer just above the memory's clock pin (top left corner), legalised below
    set master [$best getMaster]
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set macro_box [$macro getBBox]
    $buffer setLocation [expr { int($px) }] [expr { [$macro_box yMax] + 2 * $dbu }]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    puts [format "macro clocks: %s on clknet_macro_%d, fed from %s beside %s (%.1f um, %.1f ps)" \
      $name $index [$feed getName] [$best getName] [expr { $best_distance / double($dbu) }] [pin_arrival $best Y]]
    incr index
  }
  detailed_placement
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
