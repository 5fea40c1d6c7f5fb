# Layout picture of a stage's DEF, by the open tool's GUI without a screen (QT_QPA_PLATFORM=offscreen)
# Environment: PLATFORM_DIR, PICTURE_DEF, PICTURE_PNG

source flow/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, arrays and pins, without the grid and the routing tracks
proc take_picture {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}] $::env(PICTURE_PNG)
}
gui::show take_picture false
