# Global placement stage, timing driven at the slow corner

set stage_input $::env(BUILD)/floorplan.odb
source flow/open.tcl

# Below the arrays' share of the core the free rows are about half full, so the placer may pack the logic
# to 60% and keep the lanes' wide buses short
global_placement -timing_driven -routability_driven -density 0.60

# Spare cells and scan chains, stitched by place
run_hook flow/spares.tcl
run_hook flow/scan_stitch.tcl
global_connect

write_db $build/global_place.odb
write_def $build/global_place.def
