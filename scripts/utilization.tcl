# Utilization of a design (DESIGN_DB, .odb or .def)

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

# The floorplan's target unless another is given
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 63.0}]
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 2.0}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]] || [$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]

puts [format "core area          %10.1f um2" $core_area]
puts [format "cells              %10d" $cells]
puts [format "cell area          %10.1f um2" $cell_area]
puts [format "macro area         %10.1f um2" $macro_area]
puts [format "tap and end cells  %10.1f um2" $tap_area]
puts [format "utilization        %10.2f %%  (cells and macros over the core)" $utilization]
puts [format "with taps          %10.2f %%" $with_taps]

if {abs($utilization - $target) > $tolerance} {
  puts [format "utilization: FAIL, %.2f%% is outside %.1f%% +- %.1f" $utilization $target $tolerance]
  exit 1
}
puts [format "utilization: pass, within %.1f%% +- %.1f" $target $tolerance]
exit 0
