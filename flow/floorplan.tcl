# Floorplan stage: die and core, rows and tracks, arrays, pins, taps and power grid

set stage_input $::env(SYNTH_NETLIST)
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc to_um {value} {
  expr {double($value) / $::dbu}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Measured area
# Flops count at the size of the scan flop that replaces them right after the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])Q(N?)x(\d)_} [$master getName] {SDF\1x\3_} twin] && [$db findMaster $twin] ne "NULL"} {
    set master [$db findMaster $twin]
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Arrays, found by master and instance name
proc find_arrays {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}
set p_arrays [find_arrays fakeram_256x128 {^gen_bank\[(\d+)\]\.u_bank\.u_sig_p\.u_ram$}]
set q_arrays [find_arrays fakeram_256x128 {^gen_bank\[(\d+)\]\.u_bank\.u_sig_q\.u_ram$}]
set state_arrays [find_arrays fakeram7_256x32 {^gen_bank\[(\d+)\]\.u_bank\.u_state\.u_ram$}]
set map_arrays [find_arrays fakeram_256x64 {^u_map_lookup\.u_map_(\d+)\.u_ram$}]
set banks [llength [dict keys $p_arrays]]
if {$banks == 0 || [dict size $q_arrays] != $banks || [dict size $state_arrays] != $banks || [dict size $map_arrays] != 2} {
  error "floorplan: expected P, Q and state arrays for every bank and two map arrays, found\
    [dict size $p_arrays] [dict size $q_arrays] [dict size $state_arrays] [dict size $map_arrays]"
}
set sig_master [$db findMaster fakeram_256x128]
set sig_width [to_um [$sig_master getWidth]]
set sig_height [to_um [$sig_master getHeight]]
set state_master [$db findMaster fakeram7_256x32]
set state_height [to_um [$state_master getHeight]]
set map_master [$db findMaster fakeram_256x64]
set map_height [to_um [$map_master getHeight]]

# Core size
# The row of P and Q arrays sets the width: a strip for the west-edge logic, then P, a channel and Q for
# every bank, the banks back to back. The height gives 63% of cells and arrays over the core. Where the
# die's ratio would fall outside 2 to 2.3, the channels take up the difference. The margin around the
# core is a whole number of rows, sites and M3 to M5 pitches, so tracks and rows stay in step.
# For the netlist of the first floorplan (two lanes): 15,988 um2 of cells with their scan flops and
# 26,685 um2 of arrays need 67,735 um2 of core at 63%. The strip and eight banks of 16.72 + 12 + 16.72 um
# give 375.7 um, so the core is 180.4 um (668 rows) high and the die 380.1 x 184.7 um, a ratio of 2.06.
# A channel of 12 um leaves 9.8 um of rows between the halos, 820 um2 beside its bank's 1,300 flops
# (470 um2) and their logic; what does not fit spreads into the bands at the channel's ends.
set utilization 0.63
set channel 12.0
set west_strip 12.0
set margin 2.16
set total_area [expr {$cell_area + $macro_area}]
set core_width [expr {$west_strip + $banks * (2 * $sig_width + $channel)}]
set core_height [expr {$total_area / ($utilization * $core_width)}]
set ratio [expr {($core_width + 2 * $margin) / ($core_height + 2 * $margin)}]
if {$ratio < 2.0 || $ratio > 2.3} {
  set ratio [expr {min(2.29, max(2.01, $ratio))}]
  set linear [expr {2 * $margin * (1 - $ratio)}]
  set core_width [expr {(sqrt($linear * $linear + 4 * $ratio * $total_area / $utilization) - $linear) / 2}]
  set channel [expr {($core_width - $west_strip) / $banks - 2 * $sig_width}]
}
set channel [snap $channel $site_width]
set west_strip [snap $west_strip $site_width]
# Neighbouring arrays keep the wide-metal spacing of M4 (0.072 um) between their obstructions
set array_gap 0.096
set channel [expr {$channel - ceil($array_gap / $site_width) * $site_width}]
set bank_pitch [expr {ceil((2 * $sig_width + $channel + $array_gap) / $site_width) * $site_width}]
set core_width [expr {$west_strip + $banks * $bank_pitch}]
set rows [expr {round($total_area / ($utilization * $core_width) / $row_height)}]
set core_height [expr {$rows * $row_height}]

set core_llx $margin
set core_lly $margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Macro row
# P faces east and Q west, so each channel holds both arrays' pins; the row sits mid-height on a
# multiple of 2.16 um, where both the rows and the arrays' M4 pins are on their grids. At 180.4 um
# the bands above and below the 84 um row are 48.8 and 47.5 um, room for the 42 um state and map arrays.
set row_y [expr {$core_lly + [snap [expr {($core_height - $sig_height) / 2}] 2.16]}]
set row_top [expr {$row_y + $sig_height}]
dict for {bank inst} $p_arrays {
  set x [expr {$core_llx + $west_strip + $bank * $bank_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation MY -exact
  set q_inst [dict get $q_arrays $bank]
  set q_x [expr {$x + $sig_width + $channel}]
  place_macro -macro_name [$q_inst getName] -location [list $q_x $row_y] -orientation R0 -exact
  dict set channel_x $bank [expr {$x + $sig_width}]
}

# State arrays stand against the row over their bank's channel, facing it, in alternate bands
dict for {bank inst} $state_arrays {
  set x [expr {[dict get $channel_x $bank] + $channel}]
  set y [expr {$bank % 2 == 0 ? $row_top + $array_gap : $row_y - $state_height - $array_gap}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# Map arrays at the west ends of the lane bands, against the row and facing east
set map_x [expr {$core_llx + $west_strip}]
place_macro -macro_name [[dict get $map_arrays 0] getName] -location [list $map_x [expr {$row_top + $array_gap}]] \
  -orientation MY -exact
place_macro -macro_name [[dict get $map_arrays 1] getName] -location [list $map_x [expr {$row_y - $map_height - $array_gap}]] \
  -orientation MY -exact

# Rows and taps
# Rows keep 1.08 um (four rows, twenty sites) from every array. The rows in the channels are narrower
# than the tap step, so any row piece that the tap insertion leaves without a tap gets one in its middle.
set halo 1.08
set band [expr {min($core_ury - $row_top, $row_y - $core_lly)}]
if {$band < max($state_height, $map_height) + $array_gap + $halo} {
  error "floorplan: lane bands of $band um cannot hold the state and map arrays"
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set lx [$box xMin]
  set ux [$box xMax]
  set y [$box yMin]
  set covered 0
  if {[dict exists $tapped $y]} {
    foreach x [dict get $tapped $y] {
      if {$x >= $lx && $x < $ux} {
        set covered 1
        break
      }
    }
  }
  if {$covered} continue
  set site [expr {round($site_width * $dbu)}]
  set x [expr {$lx + (($ux - $lx) / 2 / $site) * $site}]
  set tap [odb::dbInst_create $block $tap_master channel_tap_$added_taps]
  $tap setOrient [$row getOrient]
  $tap setLocation $x $y
  $tap setPlacementStatus LOCKED
  incr added_taps
}

# Pins
# Lanes 0 and 1 enter on the north edge and the others on the south, each over its own stretch.
# Report at the upper west edge; clocks, resets and the scan enables mid-west with clk_core at the
# middle, since each of them spreads over the whole die; register port and scan data below.
set lanes [llength [get_ports {lane_valid[*]}]]
set north {}
set south {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane < 2} { lappend north $lane } else { lappend south $lane }
}
proc lane_ports {lane} {
  set names [list "lane_valid\[$lane\]" "lane_ready\[$lane\]"]
  for {set bit 0} {$bit < 40} {incr bit} {
    lappend names "lane_tag\[[expr {40 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 512} {incr bit} {
    lappend names "lane_data\[[expr {512 * $lane + $bit}]\]"
  }
  return $names
}
set span_lx [expr {$core_llx + $west_strip}]
foreach {edge group} [list top $north bottom $south] {
  set count [llength $group]
  if {$count == 0} continue
  set stretch [expr {($core_urx - $span_lx) / $count}]
  foreach lane $group {
    set lx [expr {$span_lx + [lsearch $group $lane] * $stretch}]
    set_io_pin_constraint -pin_names [lane_ports $lane] -region $edge:$lx-[expr {$lx + $stretch}]
  }
}
set middle [expr {($core_lly + $core_ury) / 2}]
set report_ports [concat rpt_valid rpt_ready [lmap port [get_ports {rpt_data[*]}] { get_name $port }]]
set_io_pin_constraint -pin_names $report_ports -region left:[expr {$middle + 6}]-[expr {$core_ury - 1}]
set_io_pin_constraint -pin_names {rst_core_n clk_csr rst_csr_n scan_en scan_mode} \
  -region left:[expr {$middle - 4}]-[expr {$middle + 4}]
set lower_ports [lmap port [get_ports {csr_* scan_in* scan_out*}] { get_name $port }]
set_io_pin_constraint -pin_names $lower_ports -region left:[expr {$core_lly + 1}]-[expr {$middle - 6}]
place_pin -pin_name clk_core -layer M4 -location [list 0 $middle] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

# Power grid
source flow/grid.tcl

# Scan flops
run_hook flow/scan_swap.tcl
global_connect

# Floorplan figures
set report [open $build/floorplan.rpt w]
puts $report [format "cell area          %10.1f um2 (flops as scan flops)" $cell_area]
puts $report [format "macro area         %10.1f um2" $macro_area]
puts $report [format "core               %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                %10.3f x %.3f um (ratio %.3f)" [expr {$core_width + 2 * $margin}] \
  [expr {$core_height + 2 * $margin}] [expr {($core_width + 2 * $margin) / ($core_height + 2 * $margin)}]]
puts $report [format "utilization        %10.1f %%" [expr {100 * $total_area / ($core_width * $core_height)}]]
puts $report [format "channel            %10.3f um" $channel]
puts $report [format "west strip         %10.3f um" $west_strip]
puts $report [format "macro row          %10.3f to %.3f um" $row_y $row_top]
puts $report [format "north band         %10.3f um" [expr {$core_ury - $row_top}]]
puts $report [format "south band         %10.3f um" [expr {$row_y - $core_lly}]]
puts $report [format "channel taps added %10d" $added_taps]
close $report

write_db $build/floorplan.odb
write_def $build/floorplan.def
