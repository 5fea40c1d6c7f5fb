# Scan chain lengths and inversions traced in a netlist, for the scan shift testbench
# Usage: tclsh trace_chains.tcl NETLIST MAP EXPECTED_FILE CELL_MODELS...

lassign $argv netlist_file map_file expected_file
set model_files [lrange $argv 3 end]
set chain_count 16
set faults 0

proc fault {text} {
  incr ::faults
  puts "trace: FAULT $text"
}

proc plain {name} {
  return [string trim [string map {\\ ""} $name]]
}

# Output pins by cell, from the cell and macro models
foreach file $model_files {
  set handle [open $file]
  set module ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
      set module $name
    }
    if {$module ne ""} {
      set known_cell($module) 1
    }
    if {$module ne "" && [regexp {^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)} $line -> names]} {
      foreach pin [split $names ", "] {
        if {$pin ne ""} {
          set output_pin($module,$pin) 1
        }
      }
    }
  }
  close $handle
}

# Netlist, one statement at a time
if {[catch {open $netlist_file} handle]} {
  puts "trace: FAULT cannot read $netlist_file"
  exit 1
}
set text [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text " " text
regsub -all -line {//.*$} $text " " text

set top ""
set modules 0
set instances 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
    set statement $rest
  }
  if {$statement eq ""} {
    continue
  }
  if {[regexp {^module\s+(\S+)} $statement -> name]} {
    incr modules
    set top $name
  } elseif {[regexp {^(input|output|inout|wire)\s} $statement]} {
  } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
    set driver($target) [list assign $source]
  } elseif {[regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell name body]} {
    set name [plain $name]
    set cell_of($name) $cell
    incr instances
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set net [regsub -all {\s+} [string trim $net] " "]
      if {$net eq ""} {
        continue
      }
      set pin_net($name,$pin) $net
      if {[info exists output_pin($cell,$pin)]} {
        set driver($net) [list $name $pin]
      }
    }
    if {![info exists known_cell($cell)]} {
      fault "no model gives the pins of $cell ($name)"
      set known_cell($cell) 1
    }
  } else {
    fault "unparsed statement: [string range $statement 0 120]"
  }
}
if {$modules != 1} {
  fault "$modules modules in $netlist_file, one flat module expected"
}
puts "trace: $top, $instances instances"

# Each scan output traced back through buffers, inverters and scan flops
proc cell_kind {cell} {
  if {[regexp {^(BUF|HB|CKBUF)} $cell]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $cell]} {
    return inverter
  }
  if {[regexp {^SDF} $cell]} {
    return flop
  }
  return other
}

set scan_flops {}
foreach name [array names cell_of] {
  if {[cell_kind $cell_of($name)] eq "flop"} {
    lappend scan_flops $name
  }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_out\[$chain\]"
  set flops {}
  set inverters 0
  set origin ""
  set steps 0
  while {$steps < 1000000} {
    incr steps
    if {[regexp {^scan_in\[(\d+)\]$} $net -> port]} {
      set origin $port
      break
    }
    if {![info exists driver($net)]} {
      fault "chain $chain: net $net has no driver"
      break
    }
    lassign $driver($net) name pin
    if {$name eq "assign"} {
      set net $pin
      continue
    }
    set cell $cell_of($name)
    switch [cell_kind $cell] {
      buffer {
        set net $pin_net($name,A)
      }
      inverter {
        incr inverters
        set net $pin_net($name,A)
      }
      flop {
        if {$pin ne "QN"} {
          fault "chain $chain: $name ($cell) drives the chain at pin $pin"
          break
        }
        if {![info exists pin_net($name,SI)]} {
          fault "chain $chain: $name has no scan input"
          break
        }
        if {[info exists chain_of($name)]} {
          fault "chain $chain: $name is already on chain $chain_of($name)"
          break
        }
        set chain_of($name) $chain
        lappend flops $name
        set net $pin_net($name,SI)
      }
      default {
        fault "chain $chain: $name ($cell) drives the chain at pin $pin"
        break
      }
    }
  }
  if {$origin eq ""} {
    fault "chain $chain: scan_out\[$chain\] does not reach a scan input"
  } elseif {$origin != $chain} {
    fault "chain $chain: scan_out\[$chain\] starts at scan_in\[$origin\]"
  }
  set traced($chain) $flops
  set traced_inverters($chain) $inverters
  puts [format "trace: chain %2d  %5d flops  %d inverters  from %s" $chain [llength $flops] $inverters \
    [expr {$origin eq "" ? "nothing" : "scan_in\[$origin\]"}]]
}

set off_chain 0
foreach name $scan_flops {
  if {![info exists chain_of($name)]} {
    incr off_chain
    if {$off_chain <= 5} {
      fault "$name is on no chain"
    }
  }
}
puts "trace: [expr {[llength $scan_flops] - $off_chain}] of [llength $scan_flops] scan flops on the chains"

# Chain lengths against the flow's map
# The map is held to the netlist by length alone, because a map written by a later placement of the
# same netlist orders the flops differently.
if {[catch {open $map_file} handle]} {
  puts "trace: FAULT cannot read $map_file"
  exit 1
}
gets $handle header
if {$header ne "chain,position,instance,clock"} {
  fault "$map_file: unexpected header '$header'"
}
while {[gets $handle line] >= 0} {
  if {![regexp {^(\d+),(\d+),(.+),(\w+)$} $line -> chain position name clock]} {
    fault "$map_file: unparsed line '$line'"
    continue
  }
  if {$chain >= $chain_count} {
    fault "$map_file: chain $chain is beyond scan_out\[[expr {$chain_count - 1}]\]"
  }
  incr map_length($chain)
}
close $handle

# The testbench expects the map's length, so that it fails on its own where the netlist differs.
set handle [open $expected_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [llength $traced($chain)]
  if {![info exists map_length($chain)]} {
    fault "chain $chain is not in the map"
  } elseif {$map_length($chain) != $length} {
    fault "chain $chain: $length flops in the netlist, $map_length($chain) in the map"
    set length $map_length($chain)
  }
  puts $handle "$chain $length [expr {($length + $traced_inverters($chain)) % 2}]"
}
close $handle

if {$faults > 0} {
  puts "trace: $faults faults"
  exit 1
}
puts "trace: every chain runs from its own scan input, with the map's length"
