# Global placement stage, timing driven at the slow corner

set stage_input $::env(BUILD)/floorplan.odb
source flow/open.tcl

# Report output stage at its pins
# The report's output and skid registers stay in the west strip beside the rpt_* pins, so rpt_ready
# and the report outputs reach them without crossing the die. The queue behind them has a whole cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report_pins {}
foreach bterm [$block getBTerms] {
  if {[string match rpt_* [$bterm getName]]} {
    lappend report_pins [[lindex [$bterm getBPins] 0] getBBox]
  }
}
set low [tcl::mathfunc::min {*}[lmap box $report_pins { $box yMin }]]
set high [tcl::mathfunc::max {*}[lmap box $report_pins { $box yMax }]]
set first_macro [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : [$core xMax]}
}]]
set region [odb::dbRegion_create $block report_output]
odb::dbBox_create $region [$core xMin] [expr {max($low, [$core yMin])}] $first_macro [expr {min($high, [$core yMax])}]
set group [odb::dbGroup_create $region report_output]
set stage_registers 0
foreach inst [$block getInsts] {
  if {[regexp {^u_report\.(out_word|skid_word|out_valid|skid_valid)\M} [string map {\\ {}} [$inst getName]]]} {
    $group addInst $inst
    incr stage_registers
  }
}
if {$stage_registers != 86} {
  error "global_place: found $stage_registers registers of the report's output stage"
}

# Below the arrays' share of the core the free rows are about half full, so the placer may pack the logic
# to 60% and keep the lanes' wide buses short
global_placement -timing_driven -routability_driven -density 0.60

# Spare cells and scan chains, stitched by place
run_hook flow/spares.tcl
run_hook flow/scan_stitch.tcl
global_connect

write_db $build/global_place.odb
write_def $build/global_place.def
