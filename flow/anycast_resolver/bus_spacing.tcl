# Spacing of the long lane buses

# Create the rule with double spacing on M3 to M7
# M1 and M2 keep their own spacing, since the rule also holds on the pin stubs beside the
# cells. Widths are given so that no layer is left to the default width.
set bus_rule bus_double_space
create_ndr -name $bus_rule -width *1 -spacing {M1:M2 *1 M3:M7 *2}

proc repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Walk from a lane pin's net through repeaters, away from the lane
# Repair has cut the long wires into chains of buffers and inverters, and each piece of a
# chain is a long wire of its own, so every piece takes the rule.
proc bus_chain { net direction } {
  set chain {}
  for { set depth 0 } { $depth < 40 && $net ne "NULL" } { incr depth } {
    if { [$net getSigType] ne "SIGNAL" } { break }
    lappend chain $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set io [[$iterm getMTerm] getIoType]
      if { $direction eq "forward" && $io eq "INPUT" && [repeater $inst] } {
        foreach out [$inst getITerms] {
          if { [[$out getMTerm] getIoType] eq "OUTPUT" } { set next [$out getNet] }
        }
        break
      }
      if { $direction eq "backward" && $io eq "OUTPUT" } {
        if { [repeater $inst] } {
          foreach in [$inst getITerms] {
            if { [[$in getMTerm] getIoType] eq "INPUT" && [[$in getMTerm] getSigType] eq "SIGNAL" } {
              set next [$in getNet]
            }
          }
        }
        break
      }
    }
    set net $next
  }
  return $chain
}

proc net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } { lappend xs $x ; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if { [llength $xs] < 2 } { return 0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
}

# Space the winners, the requests and the read-back
# With the broadcast as well, global route overflowed on 24 tracks and gave up the rule on
# most nets, and setup missed by 1.3 ps on the flow's extraction (run top-crosstalk-01b). The
# read-back (515 nets, 45% of their capacitance coupling) held the worst path of the
# crosstalk bound on the first rebuild of release 1.2 (run top-crosstalk-02).
set buses {
  winners   forward  {winner_*}
  requests  backward {req_*}
  read-back forward  {readback_*}
}

# Collect the pieces of each bus with a pin span of 25 um or more
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_span 25.0
set chosen [dict create]
foreach { bus direction patterns } $buses {
  set nets 0
  set span 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "resolver_lane" } { continue }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set match 0
      foreach pattern $patterns { if { [string match $pattern $pin] } { set match 1 } }
      if { !$match || [$iterm getNet] eq "NULL" } { continue }
      foreach net [bus_chain [$iterm getNet] $direction] {
        set name [$net getName]
        if { [dict exists $chosen $name] } { continue }
        set length [expr { [net_span $net] / double($dbu) }]
        if { $length < $min_span } { continue }
        dict set chosen $name $bus
        incr nets
        set span [expr { $span + $length }]
      }
    }
  }
  puts [format "bus_spacing: %-9s %5d nets, %8.0f um of pin span" $bus $nets $span]
}

# Assign the rule
foreach name [dict keys $chosen] {
  assign_ndr -ndr $bus_rule -net $name
}
puts "bus_spacing: $bus_rule on [dict size $chosen] nets of $min_span um span or more"
