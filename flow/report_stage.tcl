# Timing of a stage from the clock tree on: setup at SS and hold at FF by unit, shift hold, and clock skew at each corner
# Environment: REPORT_DB, REPORT_FILE, REPORT_WIRES (placement, global_routing or extracted)

set stage_input $::env(REPORT_DB)
source flow/open.tcl
source flow/corners.tcl

set wires $::env(REPORT_WIRES)
if {$wires eq "extracted"} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  set spef [file rootname $::env(REPORT_FILE)].spef
  write_spef $spef
  read_spef $spef
  read_constraints_on_tree
  read_spef $spef
} else {
  estimate_parasitics -$wires
  read_constraints_on_tree
  estimate_parasitics -$wires
}

# Units by the instance that holds each path's endpoint
set units {
  lane     {gen_lane*}
  bank     {gen_bank*}
  crossbar {u_crossbar.*}
  map      {u_map_lookup.*}
  report   {u_report.*}
  csr      {u_csr.*}
}
dict for {unit pattern} $units {
  group_path -name $unit -to [get_cells $pattern]
}

proc unit_row {unit side scene} {
  set worst [find_timing_paths -path_delay $side -scenes $scene -path_group $unit -group_path_count 1]
  if {![llength $worst]} {
    return [format "%-10s %10s %12s %8s" $unit - - -]
  }
  # A later search frees the paths of this one, so the slack is read now
  set worst [sta::time_sta_ui [[lindex $worst 0] slack]]
  set total 0.0
  set failing [find_timing_paths -path_delay $side -scenes $scene -path_group $unit -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path_end $failing {
    set total [expr {$total + [$path_end slack]}]
  }
  format "%-10s %10.1f %12.1f %8d" $unit $worst [sta::time_sta_ui $total] [llength $failing]
}

set report [open $::env(REPORT_FILE) w]
puts $report "Wires: $wires, propagated clocks, port budgets from the mean clock arrival"
puts $report ""
foreach {side scene title} {max slow "Setup at SS" min fast "Hold at FF" min slow "Hold at SS"} {
  puts $report $title
  puts $report [format "%-10s %10s %12s %8s" unit "WNS (ps)" "TNS (ps)" failing]
  foreach unit [concat [dict keys $units] clk_core clk_csr] {
    puts $report [unit_row $unit $side $scene]
  }
  puts $report ""
}
# Shift has no unit groups; its worst hold and removal come by corner
puts $report "Hold and removal in shift"
puts $report [format "%-10s %10s %8s  %s" corner "WNS (ps)" failing "worst endpoint"]
foreach scene {shift_slow shift_fast} {
  set failing [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  set worst [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst_slack inf
  set worst_pin -
  foreach path_end $worst {
    if {[$path_end slack] < $worst_slack} {
      set worst_slack [$path_end slack]
      set worst_pin [get_full_name [$path_end pin]]
    }
  }
  puts $report [format "%-10s %10.1f %8d  %s" $scene [sta::time_sta_ui $worst_slack] [llength $failing] $worst_pin]
}
puts $report ""
puts $report "All modes and corners: setup WNS [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "All modes and corners: hold WNS [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
  TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
puts $report ""

# Skew over every clk_core sink
# Each sink's arrival is the middle of its early and late arrival, so the derates' spread stays out; the
# sinks are the registers and the arrays, and clock gates are left out.
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match ICG* [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
    lappend sinks $pin
  }
}
puts $report "Skew of clk_core over [llength $sinks] sinks (registers and arrays)"
puts $report [format "%-8s %12s %12s %10s  %s" corner "least (ps)" "most (ps)" "skew (ps)" "latest sink"]
foreach scene {slow fast} {
  set least inf
  set most -inf
  foreach pin $sinks {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
    set arrival [expr {($early + $late) / 2}]
    if {$arrival < $least} {
      set least $arrival
    }
    if {$arrival > $most} {
      set most $arrival
      set latest [get_full_name $pin]
    }
  }
  puts $report [format "%-8s %12.1f %12.1f %10.1f  %s" $scene $least $most [expr {$most - $least}] $latest]
}
puts $report ""

# Cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set array_area 0.0
set counts {clock 0 hold 0 cells 0}
set clock_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set array_area [expr {$array_area + $inst_area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set area [expr {$area + $inst_area}]
  dict incr counts cells
  if {[string match clkbuf* [$inst getName]]} {
    dict incr counts clock
    dict incr clock_vt [lindex [split [$master getName] _] end]
  } elseif {[string match HB* [$master getName]]} {
    dict incr counts hold
  }
}
set core [$block getCoreArea]
puts $report [format "Cells %d, %.0f um2 (%.1f%% of the core with the arrays); %d clock buffers, %d delay cells" \
  [dict get $counts cells] $area [expr {100 * ($area + $array_area) / ([$core dx] * double([$core dy]) / ($dbu * $dbu))}] \
  [dict get $counts clock] [dict get $counts hold]]
puts $report "Clock buffers by threshold: $clock_vt"
puts $report ""
close $report

report_clock_skew -scenes slow >> $::env(REPORT_FILE)
report_clock_skew -hold -scenes fast >> $::env(REPORT_FILE)
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $::env(REPORT_FILE)
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $::env(REPORT_FILE)
report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 5 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)
