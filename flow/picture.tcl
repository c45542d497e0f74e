# picture of the placed DEF: macros, cells and pins, no supply nets
source flow/views.tcl
read_def $::env(PICTURE_DEF)

proc draw_placed {file} {
  gui::fit
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Detailed view" visible false
  gui::set_display_controls "Misc/Regions" visible false
  set height [expr {[[[ord::get_db_block] getBBox] getDY] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  save_image -resolution [expr {$height / 900}] $file
}
gui::show "draw_placed $::env(PICTURE_PNG)" false
