# Abstract LEF, and the sign-off constraints of each mode written out flat
# Environment: VIEWS_DB, VIEWS_DIR

source flow/kit.tcl
set_thread_count $::env(THREADS)
set views $::env(VIEWS_DIR)

# Both corners and both modes, as sign-off reads them
foreach lib [concat [kit_libs SS] [kit_libs FF]] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [kit_libs SS]
  define_scene ${mode}_fast -mode $mode -liberty [kit_libs FF]
}
source $kit_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

write_abstract_lef -bloat_occupied_layers $views/scrub_engine.lef

# Constraints on the built tree
# Port budgets count from the tree's mean arrival, which needs the wires, and the loads set by the
# constraints need the wires read once more.
set ::clock_tree_built 1
read_sdc -mode func constraints/func_signoff.sdc
read_sdc -mode shift constraints/shift.sdc
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

# One file a mode, without the helper that the source files call
foreach mode {func shift} {
  write_sdc -mode $mode $views/scrub_engine_$mode.sdc
}
