# Routing stage: global route, repair on its wires, detailed route

set stage_input $::env(BUILD)/cts.odb
source flow/open.tcl
source flow/corners.tcl
estimate_parasitics -placement
read_constraints_on_tree

# Global route
# The stage stops here on any overflow, with the congestion report beside the log.
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on the global routes
# A fresh global route follows, since the whole route takes seconds and leaves no net of the repair out.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -hold_missed_only
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing

write_db $build/global_route.odb

# Detailed routing only for a design that is close
# A setup miss over 6% of the core period, or any hold miss over 10 ps, goes back to placement or the tree.
# Global routes read setup pessimistically here: a layout at -33.9 ps came to +16.6 ps once routed.
set core_period [sta::time_sta_ui [[sta::find_clock clk_core] period]]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: after global routing setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]
if {$setup_wns < -0.06 * $core_period || $hold_wns < -10} {
  error "route: timing at global route is too far off for detailed routing"
}

# Detailed route, on a thread count of its own
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)
set drc_file [open $build/route_drc.rpt]
set violations [regexp -all {violation type} [read $drc_file]]
close $drc_file
puts "route: $violations violations left by the router"

# Antennas
# The kit's LEF gives no antenna rules and the library no diode, so a violation here stops the stage.
set antennas [check_antennas -report_file $build/antenna.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations"
}

write_db $build/route.odb
write_def $build/route.def
