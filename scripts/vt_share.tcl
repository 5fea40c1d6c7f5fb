# SLVT share of the cells of a design (DESIGN_DB, .odb or .def)

set design $::env(DESIGN_DB)
if {[file extension $design] eq ".def"} {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [glob $platform/lef/fakeram*_256x*.lef] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

set limit 35.0

# Standard cells by Vt, without taps, fill and decap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set total_area 0.0
foreach vt {R L SL} {
  set count($vt) 0
  set area($vt) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]])} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    puts "vt_share: no Vt in [$master getName]"
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr count($vt)
  set area($vt) [expr {$area($vt) + $cell_area}]
  set total_area [expr {$total_area + $cell_area}]
  incr cells
}

if {$cells == 0} {
  puts "vt_share: FAIL, the design has no standard cells"
  exit 1
}
foreach vt {R L SL} {
  puts [format "%-3s %8d cells %6.2f %%   %10.1f um2 %6.2f %%" $vt $count($vt) \
    [expr {100.0 * $count($vt) / $cells}] $area($vt) [expr {100.0 * $area($vt) / $total_area}]]
}
set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit} {
  puts [format "vt_share: FAIL, SLVT is %.2f%% of %d cells, over %.0f%%" $share $cells $limit]
  exit 1
}
puts [format "vt_share: pass, SLVT is %.2f%% of %d cells (at most %.0f%%)" $share $cells $limit]
exit 0
