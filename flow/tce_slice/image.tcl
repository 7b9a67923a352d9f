read_db $::env(RESULTS_DIR)/6_final.odb

# Supplies are hidden, so the picture shows the cells, the SRAMs and the signal wiring.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::fit
  save_image -width 480 $::env(SLICE_IMAGE)
} false
