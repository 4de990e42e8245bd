foreach lef $::env(LEF) {
  read_lef $lef
}
read_def $::env(DEF)

# the picture needs the viewer's display controls, so it is drawn inside it
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(OUT).png

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(OUT)_congestion.png
} false
