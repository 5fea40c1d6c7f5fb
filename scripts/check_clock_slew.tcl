# Slew at every clock tree pin of a routed design (DESIGN_DB) against the constraints' clock-path limit

proc fail {message} {
  puts "check_clock_slew: FAIL, $message"
  exit 1
}

# Pins of a clock's tree, from its source through buffers, gates and muxes to the clock pins it ends on
proc tree_pins {clock} {
  set queue [$clock sources]
  set pins {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    set name [get_full_name $pin]
    if {[dict exists $pins $name]} {
      continue
    }
    dict set pins $name $pin
    if {[$pin is_driver]} {
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set load [$connected next]
        if {[$load is_load]} {
          lappend queue $load
        }
      }
      $connected finish
    } elseif {![$pin is_top_level_port]} {
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend queue $output
        }
      }
    }
  }
  return $pins
}

if {[catch {

  # Design, both corners and both modes, extracted wires
  source flow/kit.tcl
  foreach lib [concat [kit_libs SS] [kit_libs FF]] {
    read_liberty $lib
  }
  read_db $::env(DESIGN_DB)
  foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty [kit_libs SS]
    define_scene ${mode}_fast -mode $mode -liberty [kit_libs FF]
  }
  source $kit_dir/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

  # Sign-off constraints on the built tree
  # Port budgets count from the tree's mean arrival, and an output load set after the wires is timed
  # wrongly, so the wires are extracted again once both modes are in.
  set ::clock_tree_built 1
  read_sdc -mode func constraints/func_signoff.sdc
  read_sdc -mode shift constraints/shift.sdc
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

  # Times in ps
  if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
    error "the time unit is not 1 ps"
  }

  # Clock-path limits as loaded, per mode and clock
  # The timer writes its constraints back in one form, so the limits are read from there rather than
  # from the source files with their variables and loops.
  # A test run may tighten every limit through CLOCK_SLEW_LIMIT, never loosen it.
  set limits {}
  foreach mode {func shift} {
    set_mode $mode
    set handle [file tempfile written /tmp/check_clock_slew.sdc]
    close $handle
    write_sdc $written
    set handle [open $written]
    set lines [split [read $handle] \n]
    close $handle
    file delete $written
    foreach line $lines {
      if {![string match {set_max_transition*get_clocks*} $line] || [string match *-data_path* $line]} {
        continue
      }
      if {![regexp {^set_max_transition((?:\s+-[a-z_]+)*)\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]\s*$} $line -> options value names]
          || ![string is double -strict $value]} {
        error "cannot read \"$line\""
      }
      if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) < $value} {
        set value [expr {double($::env(CLOCK_SLEW_LIMIT))}]
      }
      foreach name $names {
        if {![dict exists $limits $mode $name] || $value < [dict get $limits $mode $name]} {
          dict set limits $mode $name $value
        }
      }
    }
    if {![dict exists $limits $mode]} {
      error "mode $mode sets no clock-path transition limit"
    }
  }

  # Slew at each limited pin, the worse of rise and fall, late
  set rows {}
  set over {}
  set unread {}
  foreach mode {func shift} {
    set_mode $mode
    set pin_limits {}
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {![dict exists $limits $mode $name]} {
        puts "$mode: $name has no clock-path limit"
        continue
      }
      set limit [dict get $limits $mode $name]
      set pins [tree_pins $clock]
      puts [format "%s: %s tree of %d pins, limit %.1f ps" $mode $name [dict size $pins] $limit]
      dict for {pin_name pin} $pins {
        if {![dict exists $pin_limits $pin_name] || $limit < [lindex [dict get $pin_limits $pin_name] 1]} {
          dict set pin_limits $pin_name [list $pin $limit]
        }
      }
    }
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set worst {-inf - -}
      set count 0
      set failing 0
      dict for {pin_name item} $pin_limits {
        lassign $item pin limit
        with_output_to_variable text { report_slews -scenes $scene -digits 2 $pin }
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
          lappend unread "$scene $pin_name"
          continue
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew > [lindex $worst 0]} {
          set worst [list $slew $pin_name $limit]
        }
        if {$slew > $limit} {
          incr failing
          if {![dict exists $over $pin_name] || $slew > [lindex [dict get $over $pin_name] 0]} {
            dict set over $pin_name [list $slew $limit $scene]
          }
        }
        incr count
      }
      lappend rows [list $scene $count $failing {*}$worst]
    }
  }

} message]} {
  if {[info exists written]} {
    file delete $written
  }
  fail "cannot measure ($message)"
}

puts ""
puts [format "%-11s %7s %7s %11s %11s  %s" scene pins over "worst (ps)" "limit (ps)" "worst pin"]
foreach row $rows {
  lassign $row scene count failing slew pin limit
  puts [format "%-11s %7d %7d %11.2f %11.1f  %s" $scene $count $failing $slew $limit $pin]
}
puts ""

if {[llength $unread] > 0} {
  foreach item [lrange $unread 0 9] {
    puts "  no slew: $item"
  }
  fail "the slew of [llength $unread] pins could not be read"
}
if {[llength $rows] != 4} {
  fail "slews found in [llength $rows] of 4 scenes"
}
if {[dict size $over] > 0} {
  puts "Pins over their limit, worst scene of each:"
  puts [format "  %-11s %10s %10s  %s" scene "slew (ps)" "over (ps)" pin]
  set listed [lsort -real -decreasing -index 1 [lmap {pin item} $over { list $pin {*}$item }]]
  foreach item [lrange $listed 0 19] {
    lassign $item pin slew limit scene
    puts [format "  %-11s %10.2f %10.2f  %s" $scene $slew [expr {$slew - $limit}] $pin]
  }
  if {[llength $listed] > 20} {
    puts "  and [expr {[llength $listed] - 20}] more"
  }
  fail "[dict size $over] clock tree pins over the limit"
}
set worst [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]]
puts [format "check_clock_slew: PASS, every clock tree pin within its limit (worst %.2f ps)" $worst]
exit 0
