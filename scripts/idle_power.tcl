# Standard-cell power of the workload's full-load and idle windows at one corner, and the idle share of full load
# Environment: POWER_CORNER (SS or FF), POWER_DB (routed database), POWER_OUT (the folder of
# tools/idle_power.sh), POWER_SCOPE

source flow/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "build/flow/final.odb"}]
set out [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : "build/idle_power"}]
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "scrub_engine_tb/dut"}]

# The specification's limit on idle power, as a share of full load
set idle_limit_pct 15.0
# Every pin must take its activity from the simulation. A pin that the file does not name gets one
# derived from its inputs, or the default of 0.1 transitions a cycle where there is none, and with no
# file at all the standard cells draw some 200 times their idle power. The simulation of the whole
# netlist names every pin, so a pin left out means that the activity and the database do not match.
set annotated_min_pct 100.0

proc fail {text} {
  puts "idle power: $text"
  puts "IDLE POWER FAIL"
  exit 1
}

# The specification holds the target at both sign-off corners, each window priced at the same corner
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : ""}]
if {$corner ni {SS FF}} {
  fail "POWER_CORNER must be SS or FF, not '$corner'"
}

# Windows and activity files of the simulation
set windows_file $out/windows.txt
if {![file readable $windows_file]} {
  fail "cannot read $windows_file; run tools/idle_power.sh first"
}
set windows {}
set channel [open $windows_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^(full|idle) ([0-9.]+) ([0-9.]+) (\S+)$} $line -> window from to activity]} {
    dict set windows $window [dict create from $from to $to activity $activity]
  } elseif {[regexp {^netlist (\S+)$} $line -> netlist]} {
  } elseif {[regexp {^period_ns ([0-9.]+)$} $line -> period_ns]} {
  } elseif {$line ne ""} {
    fail "unexpected line in $windows_file: $line"
  }
}
close $channel
if {![dict exists $windows full] || ![dict exists $windows idle] || ![info exists netlist]
    || ![info exists period_ns]} {
  fail "$windows_file lacks a window, the netlist or the period"
}

# One corner's Liberty, routed database, functional constraints and extracted wires
foreach lib [kit_libs $corner] {
  read_liberty $lib
}

# Supply and temperature of the corner, from its first cell library's header
set channel [open "|zcat -f [lindex [kit_libs $corner] 0]"]
set voltage ""
set temperature ""
while {[gets $channel line] >= 0 && ($voltage eq "" || $temperature eq "")} {
  regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage
  regexp {^\s*nom_temperature\s*:\s*(-?[0-9.]+)} $line -> temperature
}
catch {close $channel}
if {$voltage eq "" || $temperature eq ""} {
  fail "no nominal voltage or temperature in the $corner library"
}
set conditions "$voltage V, $temperature C"

if {![file readable $database]} {
  fail "cannot read $database"
}
read_db $database
read_sdc constraints/func_signoff.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}

# Length and clock toggles of an activity file, from its header and the dut's clk_core
proc activity_summary {path} {
  set channel [open $path]
  set scale ""
  set duration ""
  set toggles ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(ps|ns)\)} $line -> number unit]} {
      set scale [expr {$unit eq "ps" ? $number * 1e-3 : double($number)}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
    } elseif {[regexp {^\(clk_core\s.*\(TC\s+(\d+)\)} $line -> toggles]} {
      break
    }
  }
  close $channel
  if {$scale eq "" || $duration eq "" || $toggles eq ""} {
    fail "$path has no time scale, duration or clk_core toggle count"
  }
  list [expr {$duration * $scale}] $toggles
}

# Standard-cell groups of the power report, in watts
proc cell_power {} {
  with_output_to_variable text { report_power -digits 6 }
  set sums {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
  foreach group {Sequential Combinational Clock Macro} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      fail "no $group line in the power report"
    }
    if {$group eq "Macro"} continue
    foreach key {internal switching leakage total} {
      dict set sums $key [expr {[dict get $sums $key] + [set $key]}]
    }
  }
  return $sums
}

proc annotated_share {} {
  with_output_to_variable text { report_activity_annotation }
  set pins 0
  set annotated 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
      incr pins $count
      if {$source eq "saif"} {
        incr annotated $count
      }
    }
  }
  if {$pins == 0} {
    fail "the activity report counts no pins"
  }
  list [expr {100.0 * $annotated / $pins}] $annotated $pins
}

# Each window
foreach window {full idle} {
  set activity [dict get $windows $window activity]
  if {![file readable $activity]} {
    fail "cannot read the $window window's activity $activity"
  }
  set length_ns [expr {[dict get $windows $window to] - [dict get $windows $window from]}]
  lassign [activity_summary $activity] duration_ns clock_toggles
  if {abs($duration_ns - $length_ns) > 1.0} {
    fail [format "%s lasts %.1f ns, while the %s window lasts %.1f ns" $activity $duration_ns $window $length_ns]
  }
  # The idle window is taken with the clock running, so clk_core must toggle in every cycle of it
  set cycles [expr {$duration_ns / $period_ns}]
  if {$clock_toggles < 1.9 * $cycles} {
    fail [format "clk_core toggles %d times in the %s window of %.0f cycles" $clock_toggles $window $cycles]
  }

  unset_power_activity -pins [get_pins *] -input_ports [all_inputs]
  read_saif -scope $scope $activity
  lassign [annotated_share] share annotated pins
  if {$share < $annotated_min_pct} {
    fail [format "%s gives activity to %d of %d pins (%.3f%%), under %.0f%%" $activity $annotated $pins $share \
      $annotated_min_pct]
  }
  dict set windows $window power [cell_power]
  dict set windows $window share $share
  dict set windows $window cycles $cycles
}

set full_mw [expr {1e3 * [dict get $windows full power total]}]
set idle_mw [expr {1e3 * [dict get $windows idle power total]}]
if {$full_mw <= 0.0} {
  fail "full-load power is not positive"
}
set ratio_pct [expr {100.0 * $idle_mw / $full_mw}]
set verdict [expr {$ratio_pct <= $idle_limit_pct ? "pass" : "FAIL"}]

# Report
set lines {}
lappend lines "Standard-cell power of the workload's windows (written by scripts/idle_power.tcl)"
lappend lines ""
lappend lines "Database:    $database, extracted wires, $corner corner ($conditions), functional mode"
lappend lines "Activity:    $netlist simulated, workload test at $period_ns ns, scope $scope"
lappend lines "Left out:    $macros macros"
lappend lines ""
lappend lines [format "%-7s %10s %10s %7s %10s %10s %10s %10s %10s" window "from (ns)" "to (ns)" cycles \
  "internal" "switching" "leakage" "total" "annotated"]
lappend lines [format "%-7s %10s %10s %7s %10s %10s %10s %10s %10s" "" "" "" "" (mW) (mW) (mW) (mW) "(% pins)"]
foreach window {full idle} {
  set power [dict get $windows $window power]
  lappend lines [format "%-7s %10.1f %10.1f %7.0f %10.3f %10.3f %10.3f %10.3f %10.2f" $window \
    [dict get $windows $window from] [dict get $windows $window to] [dict get $windows $window cycles] \
    [expr {1e3 * [dict get $power internal]}] [expr {1e3 * [dict get $power switching]}] \
    [expr {1e3 * [dict get $power leakage]}] [expr {1e3 * [dict get $power total]}] [dict get $windows $window share]]
}
lappend lines ""
lappend lines [format "Idle is %.2f%% of full load at %s (limit %.0f%%): %s" $ratio_pct $corner $idle_limit_pct $verdict]

set report [open $out/report_$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$verdict ne "pass"} {
  puts "IDLE POWER FAIL"
  exit 1
}
puts "IDLE POWER PASS"
exit 0
