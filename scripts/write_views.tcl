# Timing views of one corner: Liberty model and SPEF
# Environment: VIEWS_DB, VIEWS_DIR, VIEWS_CORNER (SS or FF)

source flow/kit.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set name scrub_engine_[string tolower $corner]

# This corner's libraries alone, so that no delay of the other corner reaches the model
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Extracted wires
source $kit_dir/setRC.tcl
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $views/$name.spef
read_spef $views/$name.spef

# Functional constraints on the built tree
# The port loads are set after the wires were read, so the wires are read again.
set ::clock_tree_built 1
read_sdc constraints/func_views.sdc
set_propagated_clock [all_clocks]
read_spef $views/$name.spef

# No driving cell on the clock ports, as read back from the timer
set constraints [file tempfile written /tmp/write_views.sdc]
close $constraints
write_sdc $written
set constraints [open $written]
set driven [regexp -all -line {^set_driving_cell .*\[get_ports \{?clk_(core|csr)\}?\]} [read $constraints]]
close $constraints
file delete $written
if {$driven > 0} {
  error "views: $driven driving cells on the clock ports"
}

# Insertion delay of each clock at its registers and arrays, the middle of early and late arrival
foreach clock {clk_core clk_csr} {
  set least inf
  set most -inf
  set total 0.0
  set sinks 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      continue
    }
    set arrival [expr {($early + $late) / 2}]
    set least [expr {min($least, $arrival)}]
    set most [expr {max($most, $arrival)}]
    set total [expr {$total + $arrival}]
    incr sinks
  }
  if {$sinks == 0} {
    error "views: no sink of $clock has an arrival"
  }
  puts [format "views: %s %s insertion delay %.1f to %.1f ps, mean %.1f ps over %d sinks" \
    $corner $clock $least $most [expr {$total / $sinks}] $sinks]
}

write_timing_model -library_name $name -cell_name scrub_engine $views/$name.lib
