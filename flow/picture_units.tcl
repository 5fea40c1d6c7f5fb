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

  # First-level gates, each marked by a cross; the names are placed afterwards
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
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
    lappend gates [list $x $y $label]
  }

  # Names: several gates share a channel, so each name takes the first spot beside its cross that
  # neither a cross nor a name placed before it covers. The GUI centres a name on the point given; at
  # 0.3 um a pixel a name is about 2.8 um a character wide and 4 um high.
  set taken {}
  foreach gate $gates {
    lassign $gate x y
    lappend taken [list [expr {$x - 3}] [expr {$y - 3}] [expr {$x + 3}] [expr {$y + 3}]]
  }
  foreach gate [lsort -real -index 1 -decreasing [lsort -real -index 0 $gates]] {
    lassign $gate x y label
    set half [expr {1.4 * [string length $label] + 0.5}]
    set spot {}
    foreach rise {0 6 -6 12 -12 18 -18 24 -24} {
      foreach side {1 -1} {
        set centre [expr {$x + $side * (4 + $half)}]
        set box [list [expr {$centre - $half}] [expr {$y + $rise - 2.5}] [expr {$centre + $half}] [expr {$y + $rise + 2.5}]]
        lassign $box left bottom right top
        set free 1
        foreach other $taken {
          lassign $other l b r t
          if {$left < $r && $right > $l && $bottom < $t && $top > $b} {
            set free 0
            break
          }
        }
        if {$free} {
          set spot [list $centre [expr {$y + $rise}] $box]
          break
        }
      }
      if {$spot ne {}} {
        break
      }
    }
    if {$spot eq {}} {
      error "picture: no free place for the name $label"
    }
    lassign $spot centre middle box
    lappend taken $box
    gui::add_label $centre $middle $label
  }
  save_image -resolution 0.3 $::env(PICTURE_PNG)
}
gui::show take_picture false
