# Usage: ODB=FILE IMAGE_PREFIX=PATH [IMAGE_WIDTH=PIXELS] QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl
# Writes PREFIX_grid.png, PREFIX_cells.png and PREFIX_rudy.png.

read_db $::env(ODB)

proc save_pictures {} {
  set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
  set prefix $::env(IMAGE_PREFIX)
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  save_image -width $width ${prefix}_grid.png

  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width $width ${prefix}_cells.png

  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -width $width ${prefix}_rudy.png
}

gui::show save_pictures false
