# Slow-corner timing of a placed design by unit, and its utilization
# Environment: REPORT_DB, REPORT_FILE. The flow's constraints leave scan_en free, so scan flops and clock
# gates are timed; SS libraries, 5% derates and the uncertainties come from the constraints.

set stage_input $::env(REPORT_DB)
source flow/open.tcl
estimate_parasitics -placement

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

set report [open $::env(REPORT_FILE) w]
puts $report "Setup at SS, placed, estimated wires, ideal clocks"
puts $report [format "%-10s %10s %12s %8s" unit "WNS (ps)" "TNS (ps)" failing]
foreach unit [dict keys $units] {
  set worst [find_timing_paths -path_group $unit -group_path_count 1]
  if {![llength $worst]} {
    puts $report [format "%-10s %10s %12s %8s" $unit - - -]
    continue
  }
  # A later search frees the paths of this one, so the slack is read now
  set worst [sta::time_sta_ui [[lindex $worst 0] slack]]
  set total 0.0
  set failing [find_timing_paths -path_group $unit -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  foreach path_end $failing {
    set total [expr {$total + [$path_end slack]}]
  }
  puts $report [format "%-10s %10.1f %12.1f %8d" $unit $worst [sta::time_sta_ui $total] [llength $failing]]
}
puts $report ""
puts $report "Design WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

# Utilization and threshold mix
# Utilization counts cells and arrays over the core, as the floorplan does; taps count apart, and the
# threshold shares are of the cells without them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set areas {cells 0.0 taps 0.0 arrays 0.0}
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict set areas arrays [expr {[dict get $areas arrays] + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $report [format "Utilization %.1f%%: cells %.0f um2, arrays %.0f um2, core %.0f um2 (taps %.0f um2 more)" \
  [expr {100 * ([dict get $areas cells] + [dict get $areas arrays]) / $core_area}] [dict get $areas cells] \
  [dict get $areas arrays] $core_area [dict get $areas taps]]
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $report [format "Cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $report ""
close $report

# Worst paths of each unit
dict for {unit pattern} $units {
  report_checks -path_group $unit -group_path_count 3 -format end >> $::env(REPORT_FILE)
}
dict for {unit pattern} $units {
  report_checks -path_group $unit -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)
}
