# Placement picture by unit, with the arrays and the first-level clock gates marked, from the clock
# tree stage's DEF by the open tool's GUI without a screen (QT_QPA_PLATFORM=offscreen)
# Environment: PLATFORM_DIR, PICTURE_DEF, PICTURE_PNG

source flow/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc take_picture {} {
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false

  # One highlight colour for each unit
  set group 0
  foreach pattern {gen_lane* gen_bank* u_crossbar* u_map_lookup* u_report* u_csr*} {
    select -type Inst -name $pattern -highlight $group
    incr group
  }

  # First-level gates, each named beside a cross
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(gen_lane|gen_bank)\[(\d+)\]\.u_(lane|bank)\.u_gate(_input)?\.u_icg$} $name -> kind index - input] \
        && $name ne "u_gate_shared.u_icg"} {
      continue
    }
    set label [expr {$name eq "u_gate_shared.u_icg" ? "shared" : \
      "[string range $kind 4 end] $index[expr {$input ne {} ? { input} : {}}]"}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    gui::add_ruler [expr {$x - 3}] $y [expr {$x + 3}] $y ""
    gui::add_ruler $x [expr {$y - 3}] $x [expr {$y + 3}] ""
    # Bank gates share the channels with the lane and shared gates, so their names go below the cross
    set offset [expr {[string match bank* $label] ? -8 : 2}]
    gui::add_label [expr {$x + 2}] [expr {$y + $offset}] $label
  }
  save_image -resolution 0.3 $::env(PICTURE_PNG)
}
gui::show take_picture false
