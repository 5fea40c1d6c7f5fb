# Spare cells of a routed design (DESIGN_DB) and its spare-cell map (SPARE_MAP, by default beside the database)

set share_limit 2.0
set square_um 25.0

proc fail {message} {
  puts "check_spares: FAIL, $message"
  exit 1
}

proc plain_name {object} {
  string map {\\[ [ \\] ]} [$object getName]
}

proc is_flop {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc square_of {inst} {
  lassign [center $inst] x y
  return "[expr {($x - [$::core xMin]) / $::square}]_[expr {($y - [$::core yMin]) / $::square}]"
}

# A spare cell that an ECO has connected: a gate's output on a net, a flop's D off the tie net
proc spare_taken {inst key role} {
  if {$role eq "tielo"} {
    return 0
  }
  if {$role eq "flop"} {
    set data [$inst findITerm D]
    return [expr {$data eq "NULL" || [$data getNet] eq "NULL" || [plain_name [$data getNet]] ne "spare_${key}_low"}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Input pins and output ports that a net reaches through buffers and inverters
proc loads_behind_buffers {net} {
  set loads [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net ne "NULL"} {
        lappend loads {*}[loads_behind_buffers $out_net]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Input port behind a net, through buffers and pairs of inverters (the repair's CKINV among them)
proc source_behind_buffers {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "" : [$bterm getName]}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName] -> kind]} {
      return ""
    }
    set inverted [expr {$inverted ^ [string match *INV $kind]}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Input port behind a clock net, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# First clock gate above a clock net
proc gate_above {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [plain_name $inst]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

if {[catch {

  set design $::env(DESIGN_DB)
  set map_file [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : [file join [file dirname $design] spare_cells.csv]}]
  read_db $design
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set square [expr {round($square_um * $dbu)}]

  # Logic and spare cells
  # Logic is every standard cell but spares, taps, fill and decap. A spare's name gives its set, and
  # each set has one scan flop, one tie cell and its gates.
  set logic_area 0.0
  set logic_squares {}
  set spare_area 0.0
  set spare_cells 0
  set taken_cells 0
  set taken_area 0.0
  set flop_taken {}
  set set_flops {}
  set set_gates {}
  set bad_names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set name [plain_name $inst]
    if {![string match spare_* $name]} {
      set logic_area [expr {$logic_area + $area}]
      dict incr logic_squares [square_of $inst]
      continue
    }
    incr spare_cells
    if {![regexp {^spare_(.+)_(flop|tielo|[a-z][a-z0-9]*_\d+_\d+)$} $name -> key role]} {
      lappend bad_names $name
      continue
    }
    # A cell that an ECO took is no spare any more: a gate whose output drives a net, or a flop whose
    # D is no longer on its set's tie net. Only the cells left count to the area and to their set.
    if {[spare_taken $inst $key $role]} {
      incr taken_cells
      set taken_area [expr {$taken_area + $area}]
      set logic_area [expr {$logic_area + $area}]
      if {$role eq "flop"} {
        dict set flop_taken $key 1
      }
      continue
    }
    set spare_area [expr {$spare_area + $area}]
    dict lappend set_flops $key
    dict incr set_gates $key 0
    if {$role eq "flop"} {
      dict lappend set_flops $key $inst
    } elseif {$role ne "tielo"} {
      dict incr set_gates $key
    }
  }
  if {$spare_cells == 0} {
    error "the design has no spare cells"
  }

  # Scan chains, traced from each scan input through SI pins
  set chain_of {}
  set chain_end {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    dict set chain_end $index ""
    for {set length 0} {$length < 100000 && $net ne "NULL"} {incr length} {
      set next ""
      foreach load [loads_behind_buffers $net] {
        if {[string match *dbBTerm $load]} {
          if {[string match scan_out* [$load getName]]} {
            dict set chain_end $index [$load getName]
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        }
      }
      if {$next eq "" || [dict exists $chain_of $next]} {
        break
      }
      dict set chain_of $next $index
      set output [$next findITerm QN]
      if {$output eq "NULL"} {
        set output [$next findITerm Q]
      }
      set net [$output getNet]
    }
  }
  if {[dict size $chain_end] == 0} {
    error "the design has no scan_in ports"
  }

  # Each set: gates, a scan flop on the free core clock, and a place on a chain
  set set_faults {}
  set covered {}
  dict for {key flops} $set_flops {
    # a set whose flop an ECO took is used, neither a fault nor a set that covers its square
    if {[dict exists $flop_taken $key]} {
      continue
    }
    set gates [dict get $set_gates $key]
    set faults {}
    if {[llength $flops] != 1} {
      lappend faults "[llength $flops] scan flops"
    }
    if {$gates == 0} {
      lappend faults "no gates"
    }
    set flop [lindex $flops 0]
    if {$flop ne ""} {
      set clock_net [[$flop findITerm CLK] getNet]
      set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
      if {$root ne "clk_core"} {
        lappend faults "clock from '$root', not clk_core"
      } elseif {[gate_above $clock_net] ne ""} {
        lappend faults "clock behind the gate [gate_above $clock_net]"
      }
      if {![dict exists $chain_of $flop]} {
        lappend faults "on no scan chain"
      } elseif {[dict get $chain_end [dict get $chain_of $flop]] eq ""} {
        lappend faults "on chain [dict get $chain_of $flop], which reaches no scan_out port"
      }
      set enable [$flop findITerm SE]
      if {$enable eq "NULL" || [source_behind_buffers [$enable getNet]] ne "scan_en"} {
        lappend faults "SE not driven by scan_en"
      }
    }
    if {[llength $faults] > 0} {
      lappend set_faults "$key: [join $faults {, }]"
    } else {
      dict incr covered [square_of $flop]
    }
  }

  # Status register's spare set
  # The B0 status bit must clear with the lanes and banks idle, so its flop hangs on the free clock.
  # In B0 the ECO has taken it for STATUS bit 5, and it must still be there.
  set status_gate missing
  set status_flop [$block findInst spare_status_flop]
  if {$status_flop ne "NULL" && [[$status_flop findITerm CLK] getNet] ne "NULL"} {
    set status_gate [gate_above [[$status_flop findITerm CLK] getNet]]
  }

  # Spare-cell map against the design
  set map_faults {}
  set handle [open $map_file]
  set header [gets $handle]
  if {$header ne "instance,master,x_um,y_um,clock_net,chain"} {
    close $handle
    error "$map_file does not begin with the map's header"
  }
  set mapped {}
  set line_number 1
  while {[gets $handle line] >= 0} {
    incr line_number
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
      close $handle
      error "$map_file line $line_number cannot be read"
    }
    lassign $fields name master_name x y clock_name chain
    dict set mapped $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend map_faults "$name is not in the design"
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set found [list [[$inst getMaster] getName] [format %.3f [expr {double($inst_x) / $dbu}]] \
      [format %.3f [expr {double($inst_y) / $dbu}]] "" ""]
    if {[string match *_flop $name]} {
      lset found 3 [plain_name [[$inst findITerm CLK] getNet]]
      lset found 4 [expr {[dict exists $chain_of $inst] ? [dict get $chain_of $inst] : ""}]
    }
    set listed [list $master_name [format %.3f $x] [format %.3f $y] $clock_name $chain]
    if {$listed ne $found} {
      lappend map_faults "$name listed as {$listed}, placed as {$found}"
    }
  }
  close $handle
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string match spare_* $name] && ![dict exists $mapped $name]} {
      lappend map_faults "$name is not in the map"
    }
  }

} message]} {
  fail "cannot check ($message)"
}

# Figures
set share [expr {100.0 * $spare_area / ($logic_area + $spare_area)}]
set empty {}
foreach key [lsort -dictionary [dict keys $logic_squares]] {
  if {![dict exists $covered $key]} {
    lappend empty $key
  }
}
puts [format "spare cells          %8d in %d sets, %d of them taken by an ECO (%.1f um2)" $spare_cells \
  [dict size $set_flops] $taken_cells $taken_area]
puts [format "spare area           %10.1f um2 of %.1f um2 of cells, %.2f %% (at least %.1f %%)" \
  $spare_area [expr {$logic_area + $spare_area}] $share $share_limit]
puts [format "squares of logic     %8d of %.0f um, %d hold a passing set" [dict size $logic_squares] $square_um \
  [expr {[dict size $logic_squares] - [llength $empty]}]]
puts [format "sets with faults     %8d" [llength $set_faults]]
puts [format "status set's gate    %s" [expr {$status_gate eq "" ? "none (free clock)" : $status_gate}]]
puts [format "map differences      %8d in %s" [llength $map_faults] $map_file]

# Offenders
set failures {}
if {$share < $share_limit} {
  lappend failures [format "spare area %.2f %% under %.1f %%" $share $share_limit]
}
if {[llength $empty] > 0} {
  puts ""
  puts "Squares of logic without a passing set (column_row, from the core's lower-left corner):"
  foreach key $empty {
    lassign [split $key _] column row
    puts [format "  %-7s x %6.1f to %6.1f um, y %6.1f to %6.1f um, %d logic cells" $key \
      [expr {([$core xMin] + $column * $square) / double($dbu)}] [expr {([$core xMin] + ($column + 1) * $square) / double($dbu)}] \
      [expr {([$core yMin] + $row * $square) / double($dbu)}] [expr {([$core yMin] + ($row + 1) * $square) / double($dbu)}] \
      [dict get $logic_squares $key]]
  }
  lappend failures "[llength $empty] squares of logic without a passing set"
}
if {[llength $set_faults] > 0} {
  puts ""
  puts "Sets with faults:"
  foreach item [lrange $set_faults 0 19] {
    puts "  $item"
  }
  lappend failures "[llength $set_faults] sets with faults"
}
if {[llength $bad_names] > 0} {
  puts ""
  puts "Spare cells outside any set:"
  foreach item [lrange $bad_names 0 9] {
    puts "  $item"
  }
  lappend failures "[llength $bad_names] spare cells outside any set"
}
if {$status_gate ne ""} {
  lappend failures "the status set's flop is not on the free clock (gate: $status_gate)"
}
if {[llength $map_faults] > 0} {
  puts ""
  puts "Map differences:"
  foreach item [lrange $map_faults 0 19] {
    puts "  $item"
  }
  lappend failures "[llength $map_faults] map differences"
}
puts ""
if {[llength $failures] > 0} {
  fail [join $failures "; "]
}
puts "check_spares: PASS"
exit 0
