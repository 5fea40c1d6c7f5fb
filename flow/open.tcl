# Design, libraries, constraints and wire values for a layout stage
# The stage sets stage_input to the synthesized netlist or to the previous stage's database

source flow/kit.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD)

if {[file extension $stage_input] eq ".odb"} {
  foreach lib [kit_libs SS] {
    read_liberty $lib
  }
  read_db $stage_input
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [kit_libs SS] {
    read_liberty $lib
  }
  read_verilog $stage_input
  link_design scrub_engine
}

# Cells that no step may add: fractional sizes, scan flops outside the swap, flops without a scan twin,
# negative-edge flops, latches and clock gates, and flops in RVT or SLVT
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFL* DHL* DLL* ICG*
  *DFF*_R *DFF*_SL
}

read_sdc constraints/func_flow.sdc

source $kit_dir/setRC.tcl
# The kit gives M8 and M9 no resistance, and the grid's straps there would read as ideal wire
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A hook of the scan and spare-cell scripts acts on the open database; a missing one stops the stage
proc run_hook {path} {
  if {![file readable $path]} {
    error "hook $path is missing, so this stage cannot go on"
  }
  uplevel #0 [list source $path]
}

# Settings of the layout tool in use, where the build names a file of them
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
