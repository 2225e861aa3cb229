# Cells and macros; nets too for a routed picture, never fill
gui::set_display_controls "Nets/*" visible [expr {[info exists ::env(PICTURE_ROUTED)] ? 1 : 0}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(PICTURE_HEATMAP)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/$::env(PICTURE_HEATMAP)" visible true
}
gui::fit
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
