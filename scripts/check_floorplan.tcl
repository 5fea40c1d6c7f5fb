# Floorplan and scan check of a placed design (DESIGN_DB, and FLOORPLAN_DB for utilization)

set design $::env(DESIGN_DB)
if {[file extension $design] eq ".def"} {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [glob $platform/lef/fakeram*_256x*.lef] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {item value limit pass} {
  if {!$pass} {
    incr ::failures
  }
  puts [format "%-46s %-28s %-20s %s" $item $value $limit [expr {$pass ? "pass" : "FAIL"}]]
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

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
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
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

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
report "die (um)" "[um [$die dx]] x [um [$die dy]]" "" 1
report "die ratio" [format %.3f $ratio] "2.0 to 2.3" [expr {$ratio >= 2.0 && $ratio <= 2.3}]

# Utilization at the floorplan
# Spares, scan buffers, repair and the tree add cells later on, so the
# figure comes from the floorplan's own database (FLOORPLAN_DB).
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set utilization none
set status 1
if {[info exists ::env(FLOORPLAN_DB)]} {
  set ::env(DESIGN_DB) $::env(FLOORPLAN_DB)
  set status [catch {exec [info nameofexecutable] -exit [file join [file dirname [info script]] utilization.tcl] 2>@1} output]
  set ::env(DESIGN_DB) $design
  regexp {utilization\s+([0-9.]+) %} $output -> utilization
}
report "utilization at the floorplan (%)" $utilization "61 to 65" [expr {$status == 0 && $utilization ne "none"}]

# Keep-outs around macros
# Each side needs a halo or a gap to the nearest row, unless it abuts
# another macro or the core edge.
set tolerance [expr {$dbu / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins {}
  foreach side {west east south north} {
    set halo_width 0
    if {$halo ne "NULL"} {
      set halo_width [dict get [list west [$halo xMin] east [$halo xMax] south [$halo yMin] north [$halo yMax]] $side]
    }
    switch $side {
      west { set edge [$box xMin] ; set abuts [expr {abs([$box xMin] - [$core xMin]) <= $tolerance}] }
      east { set edge [$box xMax] ; set abuts [expr {abs([$core xMax] - [$box xMax]) <= $tolerance}] }
      south { set edge [$box yMin] ; set abuts [expr {abs([$box yMin] - [$core yMin]) <= $tolerance}] }
      north { set edge [$box yMax] ; set abuts [expr {abs([$core yMax] - [$box yMax]) <= $tolerance}] }
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst} {
        continue
      }
      set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin]) > 0}]
      set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin]) > 0}]
      switch $side {
        west { set touch [expr {$overlap_y && abs([$other_box xMax] - $edge) <= $tolerance}] }
        east { set touch [expr {$overlap_y && abs([$other_box xMin] - $edge) <= $tolerance}] }
        south { set touch [expr {$overlap_x && abs([$other_box yMax] - $edge) <= $tolerance}] }
        north { set touch [expr {$overlap_x && abs([$other_box yMin] - $edge) <= $tolerance}] }
      }
      if {$touch} {
        set abuts 1
      }
    }
    set gap inf
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set overlap_x [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin]) > 0}]
      set overlap_y [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin]) > 0}]
      switch $side {
        west { set distance [expr {$overlap_y ? $edge - [$row_box xMax] : inf}] }
        east { set distance [expr {$overlap_y ? [$row_box xMin] - $edge : inf}] }
        south { set distance [expr {$overlap_x ? $edge - [$row_box yMax] : inf}] }
        north { set distance [expr {$overlap_x ? [$row_box yMin] - $edge : inf}] }
      }
      if {$distance < 0 && $overlap_x && $overlap_y} {
        set distance 0
      }
      if {$distance >= 0 && $distance < $gap} {
        set gap $distance
      }
    }
    if {$abuts} {
      lappend margins abutted
    } elseif {$gap eq "inf"} {
      lappend margins "no rows"
    } else {
      set gap [expr {max($gap, $halo_width)}]
      lappend margins [um $gap]
    }
    set pass($side) [expr {$abuts || $gap > 0}]
  }
  report "keep-out [string map {\\[ [ \\] ]} [$inst getName]]" [join $margins /] "W/E/S/N > 0" \
    [expr {$pass(west) && $pass(east) && $pass(south) && $pass(north)}]
}

# Macro orientation
# P signatures face east and Q signatures west, judged by where the pins lie.
foreach inst $macros {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {[string match *u_sig_p* $name]} {
    set wanted east
  } elseif {[string match *u_sig_q* $name]} {
    set wanted west
  } else {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pins
    }
  }
  set facing [expr {$pins > 0 && $pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
  report "orientation $name" "[$inst getOrient], pins $facing" "pins $wanted" [expr {$facing eq $wanted}]
}

# Pin sides
set lanes 0
set data_bits 0
set tag_bits 0
foreach bterm [$block getBTerms] {
  switch -glob -- [$bterm getName] {
    lane_valid* { incr lanes }
    lane_data* { incr data_bits }
    lane_tag* { incr tag_bits }
  }
}
report "lanes" $lanes "2 to 4" [expr {$lanes >= 2 && $lanes <= 4}]
set lanes [expr {max($lanes, 1)}]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
    continue
  }
  set name [$bterm getName]
  set lane -1
  if {[regexp {^lane_(valid|ready)\[(\d+)\]$} $name -> kind bit]} {
    set lane $bit
  } elseif {[regexp {^lane_data\[(\d+)\]$} $name -> bit]} {
    set lane [expr {$bit / ($data_bits / $lanes)}]
  } elseif {[regexp {^lane_tag\[(\d+)\]$} $name -> bit]} {
    set lane [expr {$bit / ($tag_bits / $lanes)}]
  }
  set wanted [expr {$lane < 0 ? "west" : ($lane < 2 ? "north" : "south")}]
  set side none
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
        [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
      set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    }
  }
  incr counted
  if {$side ne $wanted} {
    lappend misplaced "$name ($side)"
  }
}
report "pins on their edge" "[expr {$counted - [llength $misplaced]}] of $counted" "all" [expr {[llength $misplaced] == 0}]
foreach item [lrange $misplaced 0 9] {
  puts "  misplaced $item"
}

# Routing layers, as the flow's stages set them and as the database holds them
set settings {}
foreach script [glob -nocomplain [file join [file dirname [info script]] .. flow *.tcl]] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach {match layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    lappend settings "[file tail $script]:$layers"
  }
}
set tops [lsort -unique [lmap setting $settings { lindex [split $setting -] end }]]
report "signal layers set by the flow" [join $settings " "] "up to M7" [expr {$tops eq "M7"}]
if {[file extension $design] ne ".def"} {
  set top [$block getMaxRoutingLayer]
  set top_name [expr {$top > 0 ? [[$tech findRoutingLayer $top] getName] : "unset"}]
  report "top signal routing layer in the database" $top_name "M7" [expr {$top_name eq "M7"}]
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_pins
      }
    }
  }
}
report "pins above M7" $high_pins "0" [expr {$high_pins == 0}]
set high_wires 0
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWireShapeItr_begin $shapes [$net getWire]
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      incr high_wires
      break
    }
  }
}
report "signal nets with wires above M7" $high_wires "0" [expr {$high_wires == 0}]

# Scan chains, traced from each scan input through buffers
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set core_lengths {}
set csr_chains 0
set chains 0
set crossing 0
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_inputs [list $index $bterm]
  }
}
foreach item [lsort -integer -index 0 $scan_inputs] {
  lassign $item index bterm
  set net [$bterm getNet]
  set members {}
  set end ""
  while {$net ne "NULL"} {
    set next ""
    foreach load [dft_loads_behind_buffers $net] {
      if {[string match *dbBTerm $load]} {
        set end [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || [info exists on_chain($next)]} {
      break
    }
    set on_chain($next) $index
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $members] == 0} {
    continue
  }
  incr chains
  set domains {}
  foreach inst $members {
    lappend domains [dft_clock_root [[$inst findITerm CLK] getNet]]
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    incr crossing
  }
  report "chain $index" "[llength $members] flops, [join $domains +], to [expr {$end eq "" ? "none" : $end}]" "scan_out\[$index\]" \
    [expr {$end eq "scan_out\[$index\]" && [llength $domains] == 1}]
  if {$domains eq "clk_core"} {
    lappend core_lengths [llength $members]
  } elseif {$domains eq "clk_csr"} {
    incr csr_chains
  }
}
report "chains" $chains "16" [expr {$chains == 16}]
report "chains in clk_core" [llength $core_lengths] "15" [expr {[llength $core_lengths] == 15}]
report "chains in clk_csr" $csr_chains "1" [expr {$csr_chains == 1}]
report "chains crossing a clock domain" $crossing "0" [expr {$crossing == 0}]
if {[llength $core_lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  report "clk_core chain balance (%)" [format "%.2f (%d to %d)" $spread $shortest $longest] "at most 5" [expr {$spread <= 5.0}]
}
set off_chain 0
foreach inst $scan_flops {
  if {![info exists on_chain($inst)]} {
    incr off_chain
  }
}
report "scan flops on a chain" "[expr {[llength $scan_flops] - $off_chain}] of [llength $scan_flops]" "all" \
  [expr {$off_chain == 0 && [llength $scan_flops] > 0}]

# Scan enable on every scan flop, through buffers and inverter pairs (repair may use the clock inverters)
set unreached 0
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL" && [$net getBTermCount] == 0} {incr depth} {
    set driver [$net getFirstOutput]
    set net NULL
    if {$driver ne "NULL" && [regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName] -> kind]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set inverted [expr {$inverted ^ ($kind in {INV CKINV})}]
    }
  }
  if {$net eq "NULL" || $inverted || [$net getBTermCount] == 0 || [[$net get1stBTerm] getName] ne "scan_en"} {
    incr unreached
  }
}
report "scan flops whose SE comes from scan_en" "[expr {[llength $scan_flops] - $unreached}] of [llength $scan_flops]" "all" \
  [expr {$unreached == 0}]

# Crossing first stages stay off the chains
# As in the swap: the synchronizer's register named meta, or a register that
# samples another clock's register and feeds one register of its own clock.
set first_on_chain 0
set first_stages 0
foreach inst [$block getInsts] {
  if {![dft_is_flop $inst]} {
    continue
  }
  set first [regexp {\.meta(\$|$)} [$inst getName]]
  set source [dft_driver_behind_buffers [[$inst findITerm D] getNet]]
  set domain [dft_clock_root [[$inst findITerm CLK] getNet]]
  if {!$first && $source ne "" && [dft_is_flop $source] && [dft_clock_root [[$source findITerm CLK] getNet]] ne $domain} {
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    set data_loads {}
    foreach load [dft_loads_behind_buffers [$output getNet]] {
      if {[string match *dbBTerm $load] || [[$load getMTerm] getName] ne "SI"} {
        lappend data_loads $load
      }
    }
    set load [lindex $data_loads 0]
    set first [expr {[llength $data_loads] == 1 && [string match *dbITerm $load] && [[$load getMTerm] getName] eq "D"
      && [dft_clock_root [[[$load getInst] findITerm CLK] getNet]] eq $domain}]
  }
  if {$first} {
    incr first_stages
    if {[info exists on_chain($inst)]} {
      incr first_on_chain
    }
  }
}
report "crossing first stages on a chain" "$first_on_chain of $first_stages" "0" [expr {$first_on_chain == 0}]

if {$failures > 0} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks pass"
exit 0
