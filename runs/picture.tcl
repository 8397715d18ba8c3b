# ============================================================================
# picture.tcl : layout picture of a database for the run records
# ============================================================================
# Run as: openroad -no_init -exit picture.tcl with PICTURE_ODB, PICTURE_PNG
# and PICTURE_VIEW (placement or routing) in the environment.

proc draw_picture {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  gui::set_display_controls "*" visible true
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false

  # Placement view: cells, macros, rows and blockages, no wires
  if { $::env(PICTURE_VIEW) == "placement" } {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }

  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 900.0}] $::env(PICTURE_PNG)
}

read_db $::env(PICTURE_ODB)
gui::show "draw_picture" false
