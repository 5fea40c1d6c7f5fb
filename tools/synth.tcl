# Synthesis of scrub_engine at the slow corner
# Environment: PLATFORM_DIR, RTL_FILES, SYNTH_OUT, THREADS, LANES when the top's default is overridden, and
# SYNTH_DEFINES, the macros that the RTL is read with (SCRUB_B0 for the B0 copy)

source flow/kit.tcl
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries: LVT first, then RVT and SLVT, arrays last since the first file sets the units
read_liberty {*}[kit_libs SS]
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
flow_source $kit_dir/setRC.tcl

# Cells kept out of the netlist
# Scan flops come from the flow's swap, and DFFHQx4 has no scan twin.
# Negative-edge flops, latches and the weakest fractional sizes are not used.
# Flops are LVT for their clock-to-output time.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFL* DHL* DLL* ICG*
  *DFF*_R *DFF*_SL
}

# Registers as written, each storing its own polarity, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend rtl_options -parameter LANES=$::env(LANES)
}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend rtl_options -define $name=1
  }
}
read_rtl -top scrub_engine {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff constraints/func_flow.sdc

# Every clock gate of the RTL stays as written
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize

# Threshold mix: SLVT at most 35% of the cells
set counts {}
foreach vt {L R SL} {
  dict set counts $vt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_$vt"]]
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set mix [open $out/threshold_mix.txt w]
foreach {vt name} {L LVT R RVT SL SLVT} {
  puts $mix [format "%-5s %7d %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
close $mix
if {[dict get $counts SL] > 0.35 * $cells} {
  error "synthesis: [dict get $counts SL] of $cells cells are SLVT, over 35%"
}

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
write_netlist $out/scrub_engine.v
