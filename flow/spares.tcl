# Spare cells after global placement, and the spare-cell map

# The stage sources this at global level, so the steps run in a procedure
# whose variables stay local and leave the stage's untouched.
namespace eval ::spares {}

proc ::spares::run {} {
  array unset ::dft_clock_root
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set out_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
  file mkdir $out_dir

  # Clock port behind a clock pin, through clock gates, buffers and inverters
  proc dft_clock_root {net} {
    set start $net
    if {[info exists ::dft_clock_root($start)]} {
      return $::dft_clock_root($start)
    }
    set root ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set port ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set port [$bterm getName]
        }
      }
      if {$port ne ""} {
        set root $port
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {[$master findMTerm CLK] ne "NULL"} {
        set net [[[$driver getInst] findITerm CLK] getNet]
        continue
      }
      set inputs {}
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    set ::dft_clock_root($start) $root
    return $root
  }

  # Driving instance of a net, looking back through buffers and inverters
  proc dft_driver_behind_buffers {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return $inst
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # Input pins and output ports that a net reaches through buffers and inverters
  proc dft_loads_behind_buffers {net} {
    set loads [$net getBTerms]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net ne "NULL"} {
          lappend loads {*}[dft_loads_behind_buffers $out_net]
        }
      } else {
        lappend loads $iterm
      }
    }
    return $loads
  }

  proc dft_is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
  }

  proc dft_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc dft_plain_name {name} {
    return [string map {\\[ [ \\] ]} $name]
  }

  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }

  # A database that has its spares already gets only a new map.
  if {[llength $spares] == 0} {

    # Logic by 25 um square, from legal places
    # Global placement leaves cells over the arrays, which legalizing then moves into the channels.
    detailed_placement
    set square [expr {round(25.0 * $dbu)}]
    set cell_area 0.0
    set flop_vt {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isPhysicalOnly] || [$master getType] ne "CORE"} {
        continue
      }
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      lassign [dft_center $inst] x y
      set key "[expr {($x - [$core xMin]) / $square}]_[expr {($y - [$core yMin]) / $square}]"
      if {![info exists logic_count($key)]} {
        set logic_count($key) 0
        set logic_x($key) 0
        set logic_y($key) 0
        set logic_cells($key) {}
      }
      incr logic_count($key)
      incr logic_x($key) $x
      incr logic_y($key) $y
      lappend logic_cells($key) [list $x $y]
      if {[dft_is_flop $inst] && [dft_clock_root [[$inst findITerm CLK] getNet]] eq "clk_core"} {
        lappend flop_vt [lindex [split [$master getName] _] end]
      }
    }

    # Squares that hold a signal pin get logic later, when each port gets its buffer, so they count
    # as squares of logic too. The pin stands in as a cell at the square's inner edge.
    set columns [expr {([$core dx] - 1) / $square}]
    set square_rows [expr {([$core dy] - 1) / $square}]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
        set column [expr {min(($x - [$core xMin]) / $square, $columns)}]
        set row [expr {min(($y - [$core yMin]) / $square, $square_rows)}]
        set key "${column}_$row"
        if {[info exists logic_count($key)]} {
          continue
        }
        set x [expr {min(max($x, [$core xMin] + $column * $square + round(3.0 * $dbu)), [$core xMin] + ($column + 1) * $square - round(10.0 * $dbu))}]
        set y [expr {min(max($y, [$core yMin] + $row * $square + round(3.0 * $dbu)), [$core yMin] + ($row + 1) * $square - round(3.0 * $dbu))}]
        set logic_count($key) 1
        set logic_x($key) $x
        set logic_y($key) $y
        set logic_cells($key) [list [list $x $y]]
      }
    }

    # Spares take the Vt that most flops have.
    set vt R
    set best 0
    foreach candidate [lsort -unique $flop_vt] {
      set count [llength [lsearch -all $flop_vt $candidate]]
      if {$count > $best} {
        set vt $candidate
        set best $count
      }
    }

    # Registers that the B0 changes reach
    set b0_sites {}
    foreach bterm [$block getBTerms] {
      if {[regexp {^lane_ready\[(\d+)\]$} [$bterm getName] -> lane]} {
        set register [dft_driver_behind_buffers [$bterm getNet]]
        if {$register eq "" || ![dft_is_flop $register]} {
          error "spares: no register drives [$bterm getName]"
        }
        lappend b0_sites "ready$lane" {*}[dft_center $register]
      }
    }
    set status_pattern {^u_csr\.status(\[|\$|$)}
    set status_flops {}
    foreach inst [$block getInsts] {
      if {[dft_is_flop $inst] && [regexp $status_pattern [dft_plain_name [$inst getName]]]} {
        lappend status_flops $inst
      }
    }
    if {[llength $status_flops] == 0} {
      error "spares: no register matches $status_pattern"
    }
    set status_x 0
    set status_y 0
    foreach inst $status_flops {
      lassign [dft_center $inst] x y
      incr status_x $x
      incr status_y $y
    }
    set status_x [expr {$status_x / [llength $status_flops]}]
    set status_y [expr {$status_y / [llength $status_flops]}]
    lappend b0_sites status $status_x $status_y

    # Clock of the spare flops
    # Every spare flop hangs on the free clock, which no gate stops, so a flop that an ECO takes
    # sees every edge wherever it stands (the B0 status bit clears with the lanes and banks quiet),
    # and its next state is its D input alone, which equivalence checks can decide.
    set free_clock [[$block findBTerm clk_core] getNet]

    # Gates of one group
    # The kit has no 2:1 mux, so AO22 and a spare inverter stand in for one.
    set group {
      inv INVx1 inv INVx1 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1
      aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 mux AO22x1
    }
    set group_area 0.0
    foreach {kind cell} $group {
      set master [$db findMaster ${cell}_ASAP7_75t_$vt]
      set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set flop_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]
    set set_area [expr {([$flop_master getWidth] + [$tie_master getWidth]) * [$flop_master getHeight] / double($dbu * $dbu)}]

    # Group count per set
    # The aim is 2.6% of the cell area at this step, because repair, the clock
    # tree and hold buffers add up to a quarter more cells later on.
    set set_count [expr {[array size logic_count] + [llength $b0_sites] / 3}]
    set groups [expr {int(ceil((0.026 * $cell_area / $set_count - $set_area) / $group_area))}]
    set groups [expr {max($groups, 1)}]

    set scan_en_net [[$block findBTerm scan_en] getNet]
    set row_height [$flop_master getHeight]

    # A set goes to the cell nearest the centre of its square's logic. The
    # centre itself can fall on a macro between two channels, and legalizing
    # would then carry the set out of its square.
    # Cells near the square's edge are passed over, because legalizing can push
    # a set that starts there into the next square.
    set margin_low [expr {round(1.5 * $dbu)}]
    set margin_high [expr {round(9.0 * $dbu)}]
    set sites {}
    foreach key [lsort -dictionary [array names logic_count]] {
      set center_x [expr {$logic_x($key) / $logic_count($key)}]
      set center_y [expr {$logic_y($key) / $logic_count($key)}]
      lassign [split $key _] column row
      set square_x [expr {[$core xMin] + $column * $square}]
      set square_y [expr {[$core yMin] + $row * $square}]
      set inner {}
      foreach cell $logic_cells($key) {
        lassign $cell x y
        if {$x >= $square_x + $margin_low && $x <= $square_x + $square - $margin_high
            && $y >= $square_y + $margin_low && $y <= $square_y + $square - $margin_low} {
          lappend inner $cell
        }
      }
      if {[llength $inner] == 0} {
        set inner $logic_cells($key)
      }
      set best_distance inf
      foreach cell $inner {
        lassign $cell x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set site [list $x $y]
        }
      }
      lappend sites $key {*}$site
    }
    lappend sites {*}$b0_sites

    foreach {key x y} $sites {
      set prefix "spare_$key"

      # The sets beside the B0 registers carry twice the gates.
      set set_groups [expr {[string match {[0-9]*} $key] ? $groups : 2 * $groups}]

      # Tie cell
      set tie [odb::dbInst_create $block $tie_master "${prefix}_tielo"]
      set tie_net [odb::dbNet_create $block "${prefix}_low"]
      [$tie findITerm L] connect $tie_net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set held [list $tie $tie_net]
      set members [list $tie]

      # Scan flop
      set flop [odb::dbInst_create $block $flop_master "${prefix}_flop"]
      [$flop findITerm CLK] connect $free_clock
      [$flop findITerm D] connect $tie_net
      [$flop findITerm SE] connect $scan_en_net
      $flop setLocation [expr {$x + [$tie_master getWidth]}] $y
      $flop setPlacementStatus PLACED
      lappend members $flop

      # Gates, inputs tied low and outputs open
      for {set g 0} {$g < $set_groups} {incr g} {
        set gx $x
        set gy [expr {$y + ($g / 2 + 1) * 2 * $row_height * ($g % 2 ? -1 : 1)}]
        set index 0
        foreach {kind cell} $group {
          set gate [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$vt] "${prefix}_${kind}_${g}_$index"]
          foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
          $gate setLocation $gx $gy
          $gate setPlacementStatus PLACED
          lappend held $gate
          lappend members $gate
          set gx [expr {$gx + [[$gate getMaster] getWidth]}]
          incr index
        }
      }

      # The flop stays free, because the tree builder stops at a dont_touch flop.
      foreach object $held {
        $object setDoNotTouch 1
      }

      # A set inside a placement region joins the region's group, or legalizing pushes it out of its square
      foreach region_group [$block getGroups] {
        set region [$region_group getRegion]
        if {$region eq "NULL"} {
          continue
        }
        foreach box [$region getBoundaries] {
          if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            foreach inst $members {
              $region_group addInst $inst
            }
          }
        }
      }
    }

    # Legal places, then fixed ones
    # The sets are legalized with the rest, and a set whose flop has left its square is carried back
    # and legalized again, a little further in at each round, since a narrow channel can push it out
    # by the same amount each time. Once all are in, the spare cells are fixed, so that no later
    # legalizing moves them out.
    for {set round 0} {$round < 6} {incr round} {
      detailed_placement
      set carried 0
      set inset [expr {$margin_low * ($round + 1)}]
      foreach {key x y} $sites {
        if {![regexp {^(\d+)_(\d+)$} $key -> column row]} {
          continue
        }
        set flop [$block findInst "spare_${key}_flop"]
        lassign [dft_center $flop] fx fy
        set low_x [expr {[$core xMin] + $column * $square}]
        set low_y [expr {[$core yMin] + $row * $square}]
        set dx 0
        set dy 0
        if {$fx < $low_x} {
          set dx [expr {$low_x + $inset - $fx}]
        } elseif {$fx >= $low_x + $square} {
          set dx [expr {$low_x + $square - $inset - $fx}]
        }
        if {$fy < $low_y} {
          set dy [expr {$low_y + $inset - $fy}]
        } elseif {$fy >= $low_y + $square} {
          set dy [expr {$low_y + $square - $inset - $fy}]
        }
        if {$dx == 0 && $dy == 0} {
          continue
        }
        incr carried
        puts [format "spares: set %s legalized to (%.2f, %.2f) um, outside its square" $key \
          [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}]]
        foreach inst [$block getInsts] {
          if {[string match "spare_${key}_*" [$inst getName]]} {
            lassign [$inst getLocation] ix iy
            $inst setLocation [expr {$ix + $dx}] [expr {$iy + $dy}]
          }
        }
      }
      puts "spares: legalizing round $round, $carried sets carried back into their squares"
      if {$carried == 0} {
        break
      }
    }
    if {$carried > 0} {
      detailed_placement
      puts "spares: WARNING $carried sets stay outside their squares after legalizing"
    }
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
      }
    }

    set spares {}
    set spare_area 0.0
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }
    puts [format "spares: %d sets (%d for B0), %d groups of gates each (twice that for B0), Vt %s" \
      $set_count [expr {[llength $b0_sites] / 3}] $groups $vt]
    puts [format "spares: %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
      [llength $spares] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
    puts "spares: flops on [$free_clock getName], the free clock ([llength $status_flops] status flops beside the status set)"
    global_connect
  }

  # Chain of every scan flop, traced from the scan inputs
  array unset chain_of
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    for {set length 0} {$length < 100000} {incr length} {
      set next ""
      foreach load [dft_loads_behind_buffers $net] {
        if {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        }
      }
      if {$next eq "" || [info exists chain_of($next)]} {
        break
      }
      set chain_of($next) $index
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
  }

  # Spare-cell map
  set map [open [file join $out_dir spare_cells.csv] w]
  puts $map "instance,master,x_um,y_um,clock_net,chain"
  set named {}
  foreach inst $spares {
    lappend named [list [dft_plain_name [$inst getName]] $inst]
  }
  foreach item [lsort -dictionary -index 0 $named] {
    lassign $item name inst
    lassign [$inst getLocation] x y
    set clock_net ""
    set chain ""
    if {[dft_is_flop $inst]} {
      set clock_net [dft_plain_name [[[$inst findITerm CLK] getNet] getName]]
      set chain [expr {[info exists chain_of($inst)] ? $chain_of($inst) : ""}]
    }
    puts $map [format "%s,%s,%.3f,%.3f,%s,%s" $name [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock_net $chain]
  }
  close $map
  puts "spares: map of [llength $spares] cells in [file join $out_dir spare_cells.csv]"
}

::spares::run
