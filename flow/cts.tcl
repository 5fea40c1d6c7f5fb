# Clock tree stage: first-level gates by their units, tree on M5, arrays on their own gate's leaves, repair at both corners

set stage_input $::env(BUILD)/placed.odb
source flow/open.tcl
source flow/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# First-level gates
# One gate for each lane, each bank and the shared logic, found by name; the lane count comes from the ports.
set lanes [llength [get_ports {lane_valid[*]}]]
set gate_pattern {^(gen_lane\[\d+\]\.u_lane\.u_gate|gen_bank\[\d+\]\.u_bank\.u_gate|u_gate_shared)\.u_icg$}
set first_gates {}
foreach inst [$block getInsts] {
  if {[regexp $gate_pattern [plain_name $inst]]} {
    lappend first_gates $inst
  }
}
set banks [llength [lsearch -all -regexp [lmap inst $first_gates { plain_name $inst }] {^gen_bank}]]
if {[llength $first_gates] != $lanes + $banks + 1 || $banks == 0} {
  error "cts: found [llength $first_gates] first-level gates for $lanes lanes and $banks banks"
}

# Each gate stands at the centre of the pins that it clocks, so the trunk to a unit is shared by the
# whole free tree and two units' clock paths part only near the units.
foreach inst $first_gates {
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# The tree builder and the repairs would otherwise carry the gates back beside their units
foreach inst $first_gates {
  $inst setPlacementStatus FIRM
}

# Gate of each array, to check the tree against
set array_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set array_gates $inst [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  }
}

# Tree
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 40 -no_inverters -no_gate_clones

# Arrays on the register tree
# The tree builder gives each array a leaf of its own inside its gate's subtree, balanced with the registers
# there. The buffers above every array's leaf must lead back to that same gate, or the array is clocked apart.
proc gate_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
dict for {array gate} $array_gates {
  set leaf [[$array findITerm clk] getNet]
  if {[gate_above $leaf] ne $gate} {
    error "cts: [plain_name $array] is not clocked below [plain_name $gate]"
  }
  puts "cts: [plain_name $array] on [$leaf getName] below [plain_name $gate]"
}

# Spare flops on the registers' leaves
# The spare flops hang on the free clock, whose registers are few. The tree builder can give a spare
# flop a leaf of its own; where a free register stands within 30 um, the flop moves to that register's
# leaf and its own leaf buffer goes, which saves a buffer that toggles in every cycle.
proc branch_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [lmap bterm [$net getBTerms] { $bterm getName }]
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [plain_name $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set registers_by_branch {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [string match spare_* [$inst getName]] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend registers_by_branch [branch_of [$clock getNet]] $inst
}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    lappend spare_flops $inst
  }
}
foreach inst $spare_flops {
  set leaf [[$inst findITerm CLK] getNet]
  if {[llength [$leaf getITerms]] > 2} {
    continue
  }
  set branch [branch_of $leaf]
  if {![dict exists $registers_by_branch $branch]} {
    error "cts: no register shares the branch $branch of [plain_name $inst]"
  }
  lassign [$inst getLocation] x y
  set best_distance inf
  foreach register [dict get $registers_by_branch $branch] {
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $register
    }
  }
  if {$best_distance > 30 * $dbu} {
    puts [format "cts: [plain_name $inst] keeps its own leaf, %.1f um from the nearest register" \
      [expr {double($best_distance) / $dbu}]]
    continue
  }
  set buffer [[$leaf getFirstOutput] getInst]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $leaf
  puts [format "cts: [plain_name $inst] moved to the leaf of [plain_name $nearest], %.1f um away" \
    [expr {double($best_distance) / $dbu}]]
}

# Timing on the tree
estimate_parasitics -placement
read_constraints_on_tree
estimate_parasitics -placement

# Repair
# The arrays need 50 ps of hold at every corner, so the delay cells are freed for hold repair alone.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold need by endpoint class before and after repair
source scripts/hold_classes.tcl
hold_need_table $build/hold_before.txt 5
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 5 -hold_missed_only
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
hold_cell_table $build/hold_cells_cts.txt

detailed_placement
check_placement -verbose

write_db $build/cts.odb
write_def $build/cts.def
