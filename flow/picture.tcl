# ============================================================================
# picture.tcl
# Placement picture from a DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# About 1000 pixels across the die
proc save_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false

  # Rows of a large die are too small to draw at this scale, so its
  # signal wires are shown instead
  if {[info exists ::env(VIEW_NETS)] && $::env(VIEW_NETS)} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit

  # A window given as x0 y0 x1 y1 in um is drawn instead of the whole die
  set area {}
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  if {[info exists ::env(VIEW_AREA)] && $::env(VIEW_AREA) != ""} {
    set area [list -area $::env(VIEW_AREA)]
    set width [expr {[lindex $::env(VIEW_AREA) 2] - [lindex $::env(VIEW_AREA) 0]}]
  }
  set resolution [expr {$width / 1000.0}]
  save_image {*}$area -resolution $resolution $::env(VIEW_IMAGE)

  # Estimated routing demand of the placement
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image {*}$area -resolution $resolution [file rootname $::env(VIEW_IMAGE)]_rudy.png
}

gui::show save_picture false
