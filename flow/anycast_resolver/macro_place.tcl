# Lane and sensor placement

# Read the floorplan into the global scope, since the flow sources hooks inside a proc
namespace eval :: { source $::env(TOP_FLOORPLAN_TCL) }
foreach name [info globals fp_*] { global $name }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the lanes in their slots
dict for {name place} $fp_lanes {
  lassign $place x y orient
  if { [$block findInst $name] eq "NULL" } { error "macro_place: no instance $name" }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macro_place: %s at (%.3f, %.3f) %s, asked (%.3f, %.3f)" $name \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [$inst getOrient] $x $y]
}

# Place the sensor by the member banks, with its keep-out
lassign $fp_sensor x y orient
set sensor [$block findInst u_sensor]
if { $sensor eq "NULL" } { error "macro_place: no instance u_sensor" }
place_macro -macro_name u_sensor -location [list $x $y] -orientation $orient -exact
$sensor setPlacementStatus LOCKED
set box [$sensor getBBox]
set halo $fp_sensor_halo
create_blockage -region [list [expr { [$box xMin] / double($dbu) - $halo }] [expr { [$box yMin] / double($dbu) - $halo }] \
  [expr { [$box xMax] / double($dbu) + $halo }] [expr { [$box yMax] / double($dbu) + $halo }]]
puts [format "macro_place: u_sensor at (%.3f, %.3f), keep-out %.1f um" \
  [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] $halo]

# Report the channels between lanes, and stop on one over 12 um
set lanes [lsort [dict keys $fp_lanes]]
set widest 0
foreach a $lanes {
  set box_a [[$block findInst $a] getBBox]
  foreach b $lanes {
    if { $a eq $b } { continue }
    set box_b [[$block findInst $b] getBBox]
    set gap_x [expr { ([$box_b xMin] - [$box_a xMax]) / double($dbu) }]
    set gap_y [expr { ([$box_b yMin] - [$box_a yMax]) / double($dbu) }]
    set overlap_x [expr { min([$box_a xMax], [$box_b xMax]) > max([$box_a xMin], [$box_b xMin]) }]
    set overlap_y [expr { min([$box_a yMax], [$box_b yMax]) > max([$box_a yMin], [$box_b yMin]) }]
    if { $overlap_y && $gap_x >= 0 && $gap_x < 40 } {
      puts [format "macro_place: channel %s to %s %.3f um" $a $b $gap_x]
      set widest [expr { max($widest, $gap_x) }]
    }
    if { $overlap_x && $gap_y >= 0 && $gap_y < 40 } {
      puts [format "macro_place: channel %s to %s %.3f um" $a $b $gap_y]
      set widest [expr { max($widest, $gap_y) }]
    }
  }
}
if { $widest > 12.0 } { error "macro_place: a channel between lanes is $widest um, over 12" }
