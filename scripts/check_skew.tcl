# Skew of clk_core over every sink of a routed design (DESIGN_DB), in both sign-off modes at SS and FF

set limit 60.0
# A test run may tighten the limit through SKEW_LIMIT, never loosen it
if {[info exists ::env(SKEW_LIMIT)] && $::env(SKEW_LIMIT) < $limit} {
  set limit [expr {double($::env(SKEW_LIMIT))}]
}

proc fail {message} {
  puts "check_skew: FAIL, $message"
  exit 1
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

  # Arrays, every one of them a clk_core sink
  set arrays 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr arrays
    }
  }

  # Sinks and their arrivals
  # A sink's arrival is the middle of its early and late arrival, so the derates' spread stays out.
  # Clock gates pass the clock on and are no sinks.
  set rows {}
  set unread {}
  set worst_skew -inf
  foreach mode {func shift} {
    set_mode $mode
    set sinks {}
    set array_sinks 0
    foreach pin [all_registers -clock clk_core -clock_pins] {
      set cell [$pin instance]
      set gate 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set gate 1
        }
      }
      if {$gate} {
        continue
      }
      lappend sinks $pin
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        incr array_sinks
      }
    }
    if {[llength $sinks] == 0} {
      error "mode $mode has no clk_core sinks"
    }
    if {$array_sinks != $arrays} {
      error "mode $mode finds $array_sinks of $arrays arrays among the clk_core sinks"
    }
    puts [format "%s: %d clk_core sinks, %d registers and %d arrays" $mode [llength $sinks] \
      [expr {[llength $sinks] - $array_sinks}] $array_sinks]

    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set arrivals {}
      foreach pin $sinks {
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          lappend unread "$scene [get_full_name $pin]"
          continue
        }
        lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
      }
      if {[llength $arrivals] == 0} {
        continue
      }
      set arrivals [lsort -real -index 0 $arrivals]
      set least [lindex $arrivals 0 0]
      set most [lindex $arrivals end 0]
      set skew [expr {$most - $least}]
      set worst_skew [expr {max($worst_skew, $skew)}]
      lappend rows [list $scene [llength $arrivals] $least $most $skew [lrange $arrivals 0 2] [lrange $arrivals end-2 end]]
    }
  }

} message]} {
  fail "cannot measure ($message)"
}

puts ""
puts [format "%-11s %7s %11s %11s %10s %10s" scene sinks "least (ps)" "most (ps)" "skew (ps)" "result"]
set failed {}
foreach row $rows {
  lassign $row scene count least most skew
  set pass [expr {$skew <= $limit}]
  if {!$pass} {
    lappend failed $scene
  }
  puts [format "%-11s %7d %11.1f %11.1f %10.1f %10s" $scene $count $least $most $skew [expr {$pass ? "pass" : "FAIL"}]]
}

# Earliest and latest sinks of each scene
foreach row $rows {
  lassign $row scene count least most skew early late
  puts ""
  puts "$scene, earliest and latest sinks (ps):"
  foreach item [concat $early $late] {
    puts [format "  %9.1f  %s" {*}$item]
  }
}
puts ""

if {[llength $unread] > 0} {
  foreach item [lrange $unread 0 9] {
    puts "  no clk_core rising arrival: $item"
  }
  fail "[llength $unread] sink arrivals could not be read"
}
if {[llength $rows] != 4} {
  fail "arrivals found in [llength $rows] of 4 scenes"
}
if {[llength $failed] > 0} {
  fail [format "skew %.1f ps in %s, over %.1f ps" $worst_skew [join $failed ", "] $limit]
}
puts [format "check_skew: PASS, skew at most %.1f ps in every scene (limit %.1f ps)" $worst_skew $limit]
exit 0
