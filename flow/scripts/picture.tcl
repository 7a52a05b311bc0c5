foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The view is drawn once the window exists, offscreen. A routed layout
# shows its signal wires and leaves out the supply straps, which would
# cover them.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  if { [info exists ::env(PICTURE_ROUTES)] } {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  } else {
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} false
