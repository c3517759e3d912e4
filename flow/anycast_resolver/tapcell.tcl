# Top taps

# Read the floorplan into the global scope, since the flow sources hooks inside a proc
namespace eval :: { source $::env(TOP_FLOORPLAN_TCL) }
foreach name [info globals fp_*] { global $name }
set block [ord::get_db_block]

# Cut the rows over the sensor's keep-out
set sensor_box [[$block findInst u_sensor] getBBox]
set halo [expr { round($fp_sensor_halo * [$block getDbUnitsPerMicron]) }]
set keep_x1 [expr { [$sensor_box xMin] - $halo }]
set keep_x2 [expr { [$sensor_box xMax] + $halo }]
set keep_y1 [expr { [$sensor_box yMin] - $halo }]
set keep_y2 [expr { [$sensor_box yMax] + $halo }]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $keep_y1 || [$box yMin] >= $keep_y2 } { continue }
  if { [$box xMax] <= $keep_x1 || [$box xMin] >= $keep_x2 } { continue }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set left_sites [expr { ($keep_x1 - $x) / $site_width }]
  set right_x [expr { $x + int(ceil(double($keep_x2 - $x) / $site_width)) * $site_width }]
  set right_sites [expr { ([$box xMax] - $right_x) / $site_width }]
  odb::dbRow_destroy $row
  if { $left_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $site_width
  }
  if { $right_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $site_width
  }
  incr cut
}
puts "tapcell: cut $cut rows at the sensor keep-out"

# Cut the rows 2 um around the lanes and tap every row piece
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Check that every row piece has a tap
set taps {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) } {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if { [dict exists $taps [$box yMin]] } {
    foreach x [dict get $taps [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } { set found 1 ; break }
    }
  }
  if { !$found } { incr bare }
}
puts "tapcell: [dict size $taps] rows with taps, $bare row pieces without"
if { $bare } { error "tapcell: $bare row pieces have no tap" }
