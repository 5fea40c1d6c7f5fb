# Finishing stage: fill, spare-cell map, final database, DEF and netlist
# Environment: FINISH_INPUT, the routed database or the ECO's

set stage_input $::env(FINISH_INPUT)
source flow/open.tcl

# Fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires beside them.
# The filler placer wants a filler of each threshold flavour, for the gaps beside that flavour's cells.
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

# Spare-cell map of the final placement
run_hook flow/spares.tcl

# Placement regions served the placement stages only; left in the DEF, they reach the GDS as shapes on a
# layer outside the kit
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

write_db $build/final.odb
write_def $build/final.def

# The netlist leaves out the cells without logic, taps and fillers
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build/final.v
