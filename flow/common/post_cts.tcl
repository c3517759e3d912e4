# After the clock tree

set block [ord::get_db_block]

# Trace a clock net back through the tree's buffers to its source net
proc tree_source { net } {
  while { 1 } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } { return [$net getName] }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } { return [$net getName] }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } { return [$net getName] }
    set net [$input getNet]
  }
}

# Hang each memory clock pin on the nearest leaf of its own clock's register tree
if { [info exists ::macro_clocks] } {
  set leaves {}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
    set net [[$inst findITerm CLK] getNet]
    if { $net eq "NULL" } { continue }
    lappend leaves [list $inst $net]
  }
  set sources {}
  foreach pair $::macro_clocks {
    lassign $pair name source
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found px py
    set best {}
    set best_distance inf
    foreach leaf $leaves {
      lassign $leaf flop net
      set net_name [$net getName]
      if { ![dict exists $sources $net_name] } { dict set sources $net_name [tree_source $net] }
      if { [dict get $sources $net_name] ne $source } { continue }
      lassign [$flop getLocation] fx fy
      set distance [expr { abs($fx - $px) + abs($fy - $py) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $net
      }
    }
    if { $best eq "" } { error "macro clocks: no leaf of $source near $name" }
    $pin connect $best
    puts "macro clocks: $name on [$best getName]"
  }
}

# Re-read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold against the built tree, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
