# Picture of the placed design

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PLACED).def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 2.0 $::env(PLACED).png
