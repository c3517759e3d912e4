# Cells off the row whose VSS rail has no via under the notch
#
# The notch blockage keeps the M5 straps short of its south edge, the VDD straps by 0.79 um
# and the VSS straps by 1.06 um, so east of the notch's west edge the rails in that band reach
# the grid only along M1 and M2 from the west, 165 um away. The floorplan leaves out the two
# rows next to the notch there (run top-route-22). The third row's VSS rail, 0.54 um under the
# notch, has no via either: the repair repeaters at its east end drew 2.51% of VSS against the
# limit of 2% (run release-1.2). clear_notch_rail blocks that row's part east of the notch's
# west edge for placement and moves its cells one row down, for the legalizer to place them
# nearby; taps and other fixed cells stay, and draw no current. The fourth row's rails, 0.81 and 1.08 um under the
# notch, reach a strap of their own net. The caller legalizes and routes.

proc clear_notch_rail {} {
  namespace eval :: { source $::env(TOP_FLOORPLAN_TCL) }
  lassign $::fp_notch notch_x1 notch_y1 notch_x2 notch_y2
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x1 [expr { round($notch_x1 * $dbu) }]
  set y1 [expr { round($notch_y1 * $dbu) }]
  set moved 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr { [$box yMax] - [$box yMin] }]
    if { [$box yMax] != $y1 - 2 * $height || [$box xMax] <= $x1 } { continue }
    # The blockage leaves out the fixed cells on the row, the taps and edge cells, which the
    # legalizer's check would otherwise find under it
    set fixed {}
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if { [$bbox yMin] != [$box yMin] || [$bbox xMax] <= $x1 } { continue }
      if { [$inst getPlacementStatus] eq "PLACED" } {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr { $y - $height }]
        incr moved
      } else {
        lappend fixed [list [$bbox xMin] [$bbox xMax]]
      }
    }
    set start $x1
    foreach span [lsort -integer -index 0 $fixed] {
      lassign $span left right
      if { $left > $start } { odb::dbBlockage_create $block $start [$box yMin] $left [$box yMax] }
      set start [expr { max($start, $right) }]
    }
    if { $start < [$box xMax] } { odb::dbBlockage_create $block $start [$box yMin] [$box xMax] [$box yMax] }
    puts [format "notch rail: row %s blocked from x %.3f um, %d cells moved off it" [$row getName] $notch_x1 $moved]
  }
  if { $moved == 0 } { puts "notch rail: no cell stood on the row" }
  return $moved
}
