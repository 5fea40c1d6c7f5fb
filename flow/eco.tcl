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

# East strip of the core
# The spare sets stand in 25 um squares laid from the core's lower-left corner, and the core is 0.73 um
# wider than fifteen of them. No set fits in that strip, so no cell may stand there either: repair
# cells that earlier stages legalized into it move out, and a blockage keeps the new ones away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set square [expr {round(25.0 * $dbu)}]
set strip_x [expr {[$core xMin] + ([$core dx] / $square) * $square}]
set strip_blockages {}
if {$strip_x < [$core xMax]} {
  # The row-end cells stand in the strip already, so each row's blockage stops at its row-end cell.
  set row_end {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $strip_x} {
      continue
    }
    set master [$inst getMaster]
    if {[$inst isFixed]} {
      set y [$box yMin]
      if {![dict exists $row_end $y] || [$box xMin] < [dict get $row_end $y]} {
        dict set row_end $y [$box xMin]
      }
    } elseif {[$master getType] eq "CORE" && ([$box xMin] + [$box xMax]) / 2 >= $strip_x} {
      $inst setLocation [expr {$strip_x - [$master getWidth]}] [$box yMin]
      puts "eco: [$inst getName] moved out of the east strip"
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set end [$box xMax]
    if {[dict exists $row_end [$box yMin]]} {
      set end [expr {min($end, [dict get $row_end [$box yMin]])}]
    }
    if {$end > $strip_x} {
      lappend strip_blockages [odb::dbBlockage_create $block $strip_x [$box yMin] $end [$box yMax]]
    }
  }
}
# Clock buffers towards their loads
# A gated branch whose registers lie both north and south of the array row had its root buffer beside
# the gate, 53 um from its southern loads and 104 um from its northern ones, and those saw 62.7 ps at
# SS against the 60 ps clock-path limit. A tree buffer whose worst load is over that limit here moves
# 0.65 of the way to the middle of its loads, and its input and output nets are routed again below.
# All the way, the gate's own output saw 64.7 ps and the skew rose to 58 ps; half way left 59.8 ps.
set moved_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst < 60.0} continue
  set x_min inf
  set x_max -inf
  set y_min inf
  set y_max -inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  lassign [$buffer getLocation] x y
  $buffer setPlacementStatus PLACED
  set x_centre [expr {($x_min + $x_max - [$master getWidth]) / 2.0}]
  set y_centre [expr {($y_min + $y_max - [$master getHeight]) / 2.0}]
  $buffer setLocation [expr {round($x + 0.65 * ($x_centre - $x))}] [expr {round($y + 0.65 * ($y_centre - $y))}]
  foreach moved_net [list $net [[$buffer findITerm A] getNet]] {
    if {[$moved_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$moved_net getWire]
    }
  }
  lappend moved_buffers [format "%s (%.1f ps)" [$buffer getName] $worst]
}
puts "eco: [llength $moved_buffers] clock buffers moved towards their loads: [join $moved_buffers {, }]"

# Hold margin on the extracted wires
# Sign-off read hold 0.36 ps lower than this extraction on average (0.57 ps standard deviation) and
# up to 5.0 ps lower at one endpoint, over the 10,591 endpoints under 20 ps at FF (runs/, r11). The
# route stage's 5 ps at global route ends near 1 ps after detailed routing, so here every endpoint
# under 10 ps gets a delay cell, which keeps sign-off's hold at 5 ps or more.
set hold_margin 10

# Delay cells beyond the hold margin
# Each stage before this one repaired hold on estimated wires and its own port reference, so some ends
# carry more delay than the extracted wires need. A delay cell goes where the hold slack through it,
# less its own delay at FF, still leaves the margin and 3 ps. The smallest go first, so that an end
# keeps as few cells as it can. Their nets lose their wires and are routed again below.
set removed_delay_cells 0
set candidates {}
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set a [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set y [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set delay [expr {min([get_property $y arrival_min_rise] - [get_property $a arrival_min_rise],
    [get_property $y arrival_min_fall] - [get_property $a arrival_min_fall])}]
  lappend candidates [list $delay $name]
}
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate delay name
  set y [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set a [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set delay [expr {min([get_property $y arrival_min_rise] - [get_property $a arrival_min_rise],
    [get_property $y arrival_min_fall] - [get_property $a arrival_min_fall])}]
  if {[get_property $y slack_min] - $delay < $hold_margin + 3} continue
  set inst [$block findInst $name]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  remove_buffers [list $name]
  set net [$driver getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr removed_delay_cells
}
puts "eco: $removed_delay_cells delay cells taken out"
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -sequence size
}

unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Inputs get 5 ps more
# Sign-off read a lane_tag input 10 ps lower than this extraction (r17: 3.8 against 13.9 ps). It takes
# each corner's own reference register, and the long wires from the pins extract a little differently.
# An end whose worst hold path in either mode starts at an input port gets one delay cell (about 15 ps at FF) if it has
# less than the margin and 5 ps here, as long as its setup keeps 30 ps.
set port_margin [expr {$hold_margin + 5}]
set port_ends {}
foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -slack_max $port_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
  dict set port_ends [get_full_name [$path_end pin]] [$path_end pin]
}
set port_cells 0
foreach pin [dict values $port_ends] {
  if {[get_property $pin is_port] || [get_property $pin slack_max] < 30} continue
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] -buffer_name port_hold -net_name port_hold
  incr port_cells
}
puts "eco: $port_cells delay cells at input ports for their 5 ps more"

puts [format "eco: setup WNS %.2f ps, hold WNS %.2f ps before rerouting" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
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

# The blockages served this stage's placement only; left in, they would reach the GDS as shapes
foreach blockage $strip_blockages {
  odb::dbBlockage_destroy $blockage
}

write_db $build/eco.odb
write_def $build/eco.def
