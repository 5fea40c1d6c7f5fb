# Functional mode for the timing models handed to the chip: sign-off's constraints, clock ports undriven

# The chip drives the clock ports through its own tree, so a model must not count a driving cell there.
# The sign-off constraints are read as they stand, except that set_driving_cell leaves out the clock
# ports, because SDC has no command to take a driving cell off a port once it is set.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set data_inputs [lmap port [all_inputs -no_clocks] { get_name $port }]
  set ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] in $data_inputs} {
      lappend ports $port
    }
  }
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}

source constraints/func_signoff.sdc

rename set_driving_cell {}
rename set_driving_cell_on_ports set_driving_cell
