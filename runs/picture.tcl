# ============================================================================
# picture.tcl : layout picture of a database for the run records
# ============================================================================
# Run as: openroad -no_init -exit picture.tcl with PICTURE_ODB, PICTURE_PNG
# and PICTURE_VIEW (placement or routing) in the environment.

proc draw_picture {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Placement view: cells and macros, no wires
  if { $::env(PICTURE_VIEW) == "placement" } {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  } else {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }

  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 900.0}] $::env(PICTURE_PNG)
}

read_db $::env(PICTURE_ODB)
gui::show "draw_picture" false
