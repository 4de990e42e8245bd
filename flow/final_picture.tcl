foreach lef $::env(LEF) {
  read_lef $lef
}
read_def $::env(DEF)

# die, macros, cell density and the clock nets; fill, taps and the other
# nets are left out, and the congestion map is drawn at half the scale to
# keep both small enough for the documents; a third picture shows the spare
# cells highlighted
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement Alpha 110
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(OUT).png

  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution [expr {2 * $::env(PICTURE_RESOLUTION)}] $::env(OUT)_congestion.png

  # the spare clusters, highlighted over the cells
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false
  select -type Inst -name spare_* -highlight 0
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(OUT)_spares.png
} false
