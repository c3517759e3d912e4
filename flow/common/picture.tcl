# Layout picture from a DEF

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
set resolution 0.1
if { [info exists ::env(PICTURE_RESOLUTION)] } { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
