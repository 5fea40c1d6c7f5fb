# Detailed placement stage: port buffers, electrical and timing repair at the slow corner, legal placement

set stage_input $::env(BUILD)/global_place.odb
source flow/open.tcl
estimate_parasitics -placement

# Every port that switches gets a buffer of its own
buffer_ports
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
