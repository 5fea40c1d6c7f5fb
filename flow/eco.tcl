# ECO stage on the routed database: sizing for setup misses and hold buffers up to the sign-off margin,
# then reroute of the touched nets

set stage_input $::env(BUILD)/route.odb
source flow/open.tcl
source flow/corners.tcl

# Extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco_input.spef
read_spef $build/eco_input.spef
read_constraints_on_tree
read_spef $build/eco_input.spef

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]

# Edits
# Setup repair only sizes here, so that the routes of the late paths stay; hold gets buffers and delay cells.
global_route -start_incremental
if {$setup_wns < 0} {
  repair_timing -setup -sequence size
}
# Hold margin on the extracted wires
# Sign-off read hold 0.36 ps lower than this extraction on average (0.57 ps standard deviation) and
# up to 5.0 ps lower at one endpoint, over the 10,591 endpoints under 20 ps at FF (runs/, r11). The
# route stage's 5 ps at global route ends near 1 ps after detailed routing, so here every endpoint
# under 10 ps gets a delay cell, which keeps sign-off's hold at 5 ps or more.
set hold_margin 10
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
detailed_placement
check_placement -verbose
global_route -end_incremental

# Reroute of the touched nets
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)
set drc_file [open $build/eco_drc.rpt]
puts "route: [regexp -all {violation type} [read $drc_file]] violations left by the router after the ECO"
close $drc_file

write_db $build/eco.odb
write_def $build/eco.def
