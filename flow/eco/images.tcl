# Picture of the ECO's changed region

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(STAGE_DEF)

# Find the new cells: the copied cones, the new registers and the repair's buffers
set block [ord::get_db_block]
set released [dict create]
set file [open $::env(RELEASED_CELLS)]
while { [gets $file name] >= 0 } { dict set released $name 1 }
close $file
set new {}
foreach inst [$block getInsts] {
  if { [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] } { continue }
  if { ![dict exists $released [$inst getName]] } { lappend new $inst }
}
if { [llength $new] == 0 } { error "eco picture: no new cell" }
puts "eco picture: [llength $new] new cells"

# Frame them with a margin, and draw them in the highlight colour over the cells and wires
set xs {}
set ys {}
foreach inst $new {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr { 10 * $dbu }]
set x0 [expr { ([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu) }]
set y0 [expr { ([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu) }]
set x1 [expr { ([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu) }]
set y1 [expr { ([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu) }]
puts [format "eco picture: region %.1f %.1f %.1f %.1f um" $x0 $y0 $x1 $y1]
gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
foreach inst $new { gui::highlight_inst [$inst getName] 0 }
save_image -area [list $x0 $y0 $x1 $y1] -resolution $::env(STAGE_RESOLUTION) $::env(STAGE_PNG)
puts "wrote $::env(STAGE_PNG)"
