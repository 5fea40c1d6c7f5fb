# Fast corner beside the slow one, and scan shift beside the functional mode, for the stages from the clock tree on
# The stage has sourced flow/open.tcl, which reads the slow libraries alone.

foreach lib [kit_libs FF] {
  read_liberty $lib
}
define_scene slow -liberty [kit_libs SS]
define_scene fast -liberty [kit_libs FF]

# Constraints on the built tree
# Port budgets follow the tree, so both modes are read once it stands. The flow's functional constraints
# false-path hold from the resets and from clk_csr to the test outputs, which shift times, so shift is
# repaired too. The stage estimates or reads the wires again afterwards, since the new scenes have none.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  uplevel #0 {read_sdc -mode func constraints/func_flow.sdc}
  set_propagated_clock [all_clocks]
  uplevel #0 {read_sdc -mode shift constraints/shift.sdc}
  define_scene shift_slow -mode shift -liberty [kit_libs SS]
  define_scene shift_fast -mode shift -liberty [kit_libs FF]
}
