# Routed layout check for continuous integration (DESIGN_DB, TIMING_REPORT, ROUTE_LOG, PENDING)
# Fails on an unrouted net, an unconnected supply pin, an illegal macro, and on router violations or
# negative slack unless signoff/pending lists them.

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {item value limit pass} {
  if {!$pass} {
    incr ::failures
  }
  puts [format "%-40s %-24s %-22s %s" $item $value $limit [expr {$pass ? "pass" : "FAIL"}]]
}

proc read_file {path} {
  if {![file readable $path]} {
    puts "check_routed: cannot read $path"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Pending rows
set pending {}
foreach line [split [read_file $::env(PENDING)] "\n"] {
  if {[regexp {^(\S+)\s+\S} $line -> key]} {
    lappend pending $key
  }
}
proc listed {key} {
  expr {[lsearch -exact $::pending $key] >= 0}
}

# Unrouted signal nets
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
report "unrouted signal nets" [llength $unrouted] "0 (of [expr {$routed + [llength $unrouted]}])" \
  [expr {[llength $unrouted] == 0}]
foreach name [lrange $unrouted 0 9] {
  puts "  unrouted $name"
}

# Supply pins of every cell and macro
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report "unconnected supply pins" [llength $loose] 0 [expr {[llength $loose] == 0}]
foreach name [lrange $loose 0 9] {
  puts "  unconnected $name"
}

# Macros: fixed, inside the core, and apart
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
report "illegal macros" [llength $illegal] "0 (of [llength $macros])" [expr {[llength $illegal] == 0}]
foreach text $illegal {
  puts "  $text"
}

# Spare cells reach nothing in functional mode
# A spare gate's output is open, and a spare flop's output goes only to scan inputs and scan
# outputs, through buffers and inverters. The functional proofs take the spares off on that basis.
proc functional_loads {net depth} {
  set loads {}
  if {$depth > 16} {
    return [list "[$net getName] (buffer chain too deep)"]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[functional_loads $out [expr {$depth + 1}]]
      }
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}
set spare_count 0
set spare_leaks {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tielo [$inst getName]]} {
    continue
  }
  incr spare_count
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend spare_leaks "[$inst getName]/[[$iterm getMTerm] getName] is connected"
      continue
    }
    foreach load [functional_loads [$iterm getNet] 0] {
      lappend spare_leaks "[$inst getName] reaches $load"
    }
  }
}
report "spare outputs in functional logic" [llength $spare_leaks] "0 (of $spare_count spares)" \
  [expr {[llength $spare_leaks] == 0 && $spare_count > 0}]
foreach text [lrange $spare_leaks 0 9] {
  puts "  $text"
}

# Router violations
set route_log [read_file $::env(ROUTE_LOG)]
if {![regexp {route: (\d+) violations left by the router} $route_log -> violations]} {
  puts "check_routed: no violation count in $::env(ROUTE_LOG)"
  exit 1
}
set row_listed [listed scrub_engine:routing]
report "router violations" $violations [expr {$row_listed ? "listed in pending" : "0"}] \
  [expr {$violations == 0 || $row_listed}]

# Slack of the routed layout, every mode and corner, extracted wires
set timing [read_file $::env(TIMING_REPORT)]
if {![regexp {All modes and corners: setup WNS ([-0-9.]+) ps} $timing -> setup]
    || ![regexp {All modes and corners: hold WNS ([-0-9.]+) ps} $timing -> hold]} {
  puts "check_routed: no slack lines in $::env(TIMING_REPORT)"
  exit 1
}
set slack_listed [expr {[listed scrub_engine:slack] || [listed scrub_engine:slack:*] || [listed routed-slack]}]
report "setup WNS (ps)" $setup [expr {$slack_listed ? "listed in pending" : ">= 0"}] [expr {$setup >= 0 || $slack_listed}]
report "hold WNS (ps)" $hold [expr {$slack_listed ? "listed in pending" : ">= 0"}] [expr {$hold >= 0 || $slack_listed}]

if {$failures > 0} {
  puts "check_routed: $failures check(s) failed"
  exit 1
}
puts "check_routed: all checks pass"
