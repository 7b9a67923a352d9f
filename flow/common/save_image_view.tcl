gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The top's cells are not drawn at this scale, so its routed picture shows the wires instead.
if {[info exists ::env(IMAGE_ROUTING)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
}

# Cells of a large die are smaller than a pixel, so the placement density is drawn over them.
if {[info exists ::env(IMAGE_DENSITY)]} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
save_image -width 480 $::env(IMAGE_PNG)
