# Layout picture of a stage's DEF, by the open tool's GUI without a screen (QT_QPA_PLATFORM=offscreen)
# Environment: PLATFORM_DIR, PICTURE_DEF, PICTURE_PNG

source flow/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Arrays, pins and signal wires on M2 to M7, without the grid, the supply nets and the routing tracks
proc take_picture {} {
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}] $::env(PICTURE_PNG)
}
gui::show take_picture false
