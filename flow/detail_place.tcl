# Detailed placement stage: port buffers, electrical and timing repair at the slow corner, legal placement

set stage_input $::env(BUILD)/global_place.odb
source flow/open.tcl
estimate_parasitics -placement

# Every port that switches gets a buffer of its own
# Setup repair would otherwise take the buffer off a port whose path is tight, as it did on lane_valid,
# so the port buffers are kept from here on. Repair can still buffer and size the nets behind them.
buffer_ports
set port_buffers {}
foreach port [get_ports * -filter "direction == input"] {
  if {[get_name $port] in {clk_core clk_csr}} continue
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    lappend port_buffers [get_cells -of_objects $pin]
  }
}
foreach port [get_ports * -filter "direction == output"] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
    lappend port_buffers [get_cells -of_objects $pin]
  }
}
set_dont_touch $port_buffers
puts "detail_place: [llength $port_buffers] port buffers kept"
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
