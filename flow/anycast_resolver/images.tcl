# Pictures of a stage

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(STAGE_DEF)

# Draw the whole die, then the power grid alone, at STAGE_RESOLUTION um a pixel
set resolution [expr { [info exists ::env(STAGE_RESOLUTION)] ? $::env(STAGE_RESOLUTION) : 0.5 }]
gui::set_display_controls "*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution $resolution $::env(STAGE_PNG)
gui::set_display_controls "Layers/*" visible false
foreach layer {M7 M8 M9} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Nets/Signal" visible false
save_image -resolution $resolution [string map {.png _grid.png} $::env(STAGE_PNG)]
puts "wrote $::env(STAGE_PNG)"
