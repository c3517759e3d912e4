# Registers that take a lane's outputs, beside the lane

# The transit and read-back registers each take one lane output and feed logic in the shared
# slot, so wire length alone pulls them there and leaves the whole way from the lane in the
# lane's cycle. Moved beside their lane's pins, they give that way to the next cycle, which
# has the full period. Detailed placement makes them legal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr { round(2.0 * $dbu) }]

# Follow a net through buffers and inverters to the flops it feeds
proc lane_output_flops { net depth } {
  set flops {}
  if { $net eq "NULL" || $depth > 4 } { return $flops }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^(SDFH|DFFH)} $master] && $pin eq "D" } {
      lappend flops $inst
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set flops [concat $flops [lane_output_flops [[$inst findITerm Y] getNet] [expr { $depth + 1 }]]]
    }
  }
  return $flops
}

set moved 0
foreach lane [$block getInsts] {
  if { [[$lane getMaster] getName] ne "resolver_lane" } { continue }
  set box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set name [[$iterm getMTerm] getName]
    if { [string match scan_* $name] } { continue }

    # Point just outside the lane edge that the pin lies on
    lassign [$iterm getAvgXY] found x y
    if { !$found } { continue }
    set sides [list [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - $step }] $y] \
      [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + $step }] $y] \
      [list [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - $step }]] \
      [list [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + $step }]]]
    lassign [lindex [lsort -real -index 0 $sides] 0] gap target_x target_y

    foreach flop [lane_output_flops [$iterm getNet] 0] {
      if { [$flop isFixed] } { continue }
      $flop setLocation $target_x $target_y
      incr moved
    }
  }
}
puts "top lane registers: moved $moved flops beside the lane outputs they take"
if { $moved == 0 } { error "top lane registers: no flop takes a lane output" }
