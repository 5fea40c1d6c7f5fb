# B0 metal-only ECO on the A0 routed database: ready threshold and qualifier in each lane, STATUS bit 5
# Environment: ECO_INPUT (the A0 final database), BUILD (the B0 folder), ROUTE_THREADS

set stage_input $::env(ECO_INPUT)
source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set square [expr {round(25.0 * $dbu)}]

# Netlist helpers

proc plain {name} {
  string map {\\[ [ \\] ]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [master_of $inst]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Source of a net through buffers and inverters: {instance parity}, or {} at a port
proc source_of {net} {
  set parity 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set net [[$inst findITerm A] getNet]
      set parity [expr {1 - $parity}]
    } else {
      return [list $inst $parity]
    }
  }
  error "eco: buffer chain too long behind [$net getName]"
}

proc source_is {net inst parity} {
  expr {[source_of $net] eq [list $inst $parity]}
}

# Combinational fan-in of a net up to flops, ports and macros, as instance names
proc fanin_cone {net} {
  set cone {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_flop $inst] || [[$inst getMaster] isBlock] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend todo [$iterm getNet]
      }
    }
  }
  return $cone
}

# Flops in the fan-in of a net, as plain names
proc support_of {net} {
  set flops {}
  dict for {name inst} [fanin_cone $net] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [is_flop [$driver getInst]]} {
        lappend flops [plain [[$driver getInst] getName]]
      }
    }
  }
  lsort -unique $flops
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc square_of {inst} {
  lassign [center $inst] x y
  format "%d_%d" [expr {($x - [$::core xMin]) / $::square}] [expr {($y - [$::core yMin]) / $::square}]
}

# Edits
# Every pin change is logged and its nets are kept for the reroute. Spare cells and their tie nets are
# dont_touch, which the database enforces on every connection, so the flag is lifted for the edit.
set touched_nets {}
set change_cells {}

proc note_net {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::held_again $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  note_net $old
  note_net $net
  dict set ::change_cells [plain [$inst getName]] $inst
  set old_name [expr {$old eq "NULL" ? "open" : [plain [$old getName]]}]
  puts [format "eco:   %-44s %-22s %-6s %-5s %s -> %s" [plain [$inst getName]] [master_of $inst] \
    [square_of $inst] $pin $old_name [plain [$net getName]]]
}

proc begin_change {title} {
  set ::change_cells {}
  puts "eco: $title"
}

proc end_change {} {
  puts "eco:   [dict size $::change_cells] gates"
  if {[dict size $::change_cells] > 30} {
    error "eco: the change takes more than 30 gates"
  }
}

# Spare cells
# A set is the tie cell, the scan flop and the gates that share the prefix spare_<set>. The sets beside the
# B0 registers carry twice the gates of the others, and the changes take their cells from the nearest of
# those, but for a gate that belongs beside another register. A used gate has its output connected, so it
# is never taken twice.
set spare_sets {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.+?)_(tielo|flop|[a-z0-9]+_\d+_\d+)$} [$inst getName] -> prefix]} {
    dict lappend spare_sets $prefix $inst
  }
}
set largest 0
dict for {prefix members} $spare_sets {
  set largest [expr {max($largest, [llength $members])}]
}

proc spare_set_near {inst {b0_sets_only 1}} {
  lassign [center $inst] x y
  set best ""
  set best_distance inf
  dict for {prefix members} $::spare_sets {
    if {$b0_sets_only && [llength $members] < $::largest} continue
    lassign [center [find_inst ${prefix}_flop]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $prefix
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: the database has no spare sets"
  }
  return $best
}

proc take_spare {prefix kind near purpose} {
  lassign [center $near] x y
  set best ""
  set best_distance inf
  foreach inst [dict get $::spare_sets $prefix] {
    if {![string match $kind [master_of $inst]] || [output_net $inst] ne "NULL"} continue
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $kind left in $prefix"
  }
  puts "eco: use [$best getName] for $purpose"
  return $best
}

# New net on the output of a spare gate
proc drive_new_net {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  reconnect $inst $pin $net
  return $net
}

set held_again {}

# The global router follows every connection made from here on, and routes those nets again at the end.
global_route -start_incremental

# Lanes
# Each lane_ready port is driven, through buffers, by its lane's ready register.
set lanes {}
foreach bterm [$block getBTerms] {
  if {[regexp {^lane_ready\[(\d+)\]$} [$bterm getName] -> lane]} {
    lappend lanes $lane [lindex [source_of [$bterm getNet]] 0]
  }
}
if {![llength $lanes]} {
  error "eco: no lane_ready port"
}

foreach {lane ready} [lsort -stride 2 -integer -index 0 $lanes] {
  if {$ready eq "" || ![is_flop $ready] || ![regexp {^(.*)\.ready\$} [plain [$ready getName]] -> prefix]} {
    error "eco: lane_ready\[$lane\] has no ready register behind it"
  }
  set ready_prev [find_inst "$prefix.ready_prev\$_DFF_P_"]
  set count_0 [find_inst "$prefix.u_queue.close_count\[0\]\$_DFF_P_"]
  set count_1 [find_inst "$prefix.u_queue.close_count\[1\]\$_DFF_P_"]
  set spare_set [spare_set_near $ready]
  puts "eco: lane $lane, ready register [plain [$ready getName]], spare set $spare_set"

  # Ready threshold two
  # With the count's upper bits clear, count < 3 is !(c1 & c0) and count < 2 is !c1, so every input of the
  # compare that reads bit 0 reads bit 1 instead, in the same polarity. Only gates that feed the ready
  # register alone are edited.
  begin_change "change 1, lane $lane: ready threshold two"
  set ready_d [[$ready findITerm D] getNet]
  set cone [fanin_cone $ready_d]
  set own $cone
  set shrinking 1
  while {$shrinking} {
    set shrinking 0
    dict for {name inst} $own {
      foreach iterm [[output_net $inst] getITerms] {
        set load [$iterm getInst]
        if {$load ne $ready && ![dict exists $own [$load getName]]} {
          dict unset own $name
          set shrinking 1
          break
        }
      }
    }
  }
  set compare_pins {}
  dict for {name inst} $own {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [dict exists $own [[$driver getInst] getName]]} continue
      set source [source_of $net]
      if {[lindex $source 0] eq $count_0} {
        lappend compare_pins $inst [[$iterm getMTerm] getName] [lindex $source 1]
      }
    }
  }
  if {![llength $compare_pins]} {
    error "eco: lane $lane, close_count\[0\] reaches the ready register only through shared logic"
  }
  foreach {inst pin parity} $compare_pins {
    if {$parity != 0} {
      error "eco: lane $lane, [plain [$inst getName]] reads close_count\[0\] inverted"
    }
    reconnect $inst $pin [[$count_1 findITerm QN] getNet]
  }
  if {[lsearch -exact [support_of $ready_d] [plain [$count_0 getName]]] >= 0} {
    error "eco: lane $lane, close_count\[0\] still reaches the ready register"
  }
  end_change

  # Beats qualified by ready_prev
  # Every gate on lane_valid takes ready as its other input (the input clock gate's enable, input_valid and
  # the busy term all hang on one AND). That input moves to ready_prev in the same polarity.
  begin_change "change 2, lane $lane: beats qualified by ready_prev"
  set valid_net [[$block findBTerm "lane_valid\[$lane\]"] getNet]
  set accept_gates {}
  set todo [list $valid_net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [master_of $inst]]} {
        lappend todo [output_net $inst]
      } else {
        lappend accept_gates $inst
      }
    }
  }
  set ready_prev_n [[$ready_prev findITerm QN] getNet]
  set ready_prev_p ""
  foreach gate $accept_gates {
    set moved 0
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      set source [source_of [$iterm getNet]]
      if {[lindex $source 0] ne $ready} continue
      if {[lindex $source 1] == 0} {
        set target $ready_prev_n
      } else {
        if {$ready_prev_p eq ""} {
          set inverter [take_spare $spare_set INV* $gate "lane $lane ready_prev"]
          reconnect $inverter A $ready_prev_n
          set ready_prev_p [drive_new_net $inverter Y "eco_b0_lane${lane}_ready_prev"]
        }
        set target $ready_prev_p
      }
      reconnect $gate [[$iterm getMTerm] getName] $target
      incr moved
    }
    if {$moved != 1} {
      error "eco: lane $lane, [plain [$gate getName]] on lane_valid does not take ready once"
    }
  }
  end_change
}

# STATUS bit 5
# The sticky bit repeats bit 0's next state, rst ? 0 : set | (bit & !(status write & data bit)), with
# bit 0's own terms. Its set adds last_report[1] and [0] (P and Q), and its clear reads sample_data[5].
set status_0 [find_inst {u_csr.status[0]$_DFF_P_}]
set spare_set [spare_set_near $status_0]
set flop [find_inst ${spare_set}_flop]
if {[[$flop findITerm D] getNet] ne [[[find_inst ${spare_set}_tielo] findITerm L] getNet]} {
  error "eco: spare flop [$flop getName] is in use already"
}
puts "eco: STATUS bit 5, spare set $spare_set"

# Clock of the spare flop, and of the status register
# The flop must see every edge that the status register sees, with the lanes quiet too: it hangs on the
# free clock, or under no gate that the status register lacks.
proc clock_path {net} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  set root [lmap bterm [$net getBTerms] {$bterm getName}]
  list $root $gates
}
set flop_clock [[$flop findITerm CLK] getNet]
lassign [clock_path $flop_clock] flop_root flop_gates
lassign [clock_path [[$status_0 findITerm CLK] getNet]] status_root status_gates
set gate_names [lmap gate $flop_gates {plain [$gate getName]}]
set status_gate_names [lmap gate $status_gates {plain [$gate getName]}]
puts "eco: spare flop [$flop getName] clock net [plain [$flop_clock getName]] from $flop_root,\
  [expr {[llength $gate_names] ? "gate above it $gate_names" : "no gate above it"}];\
  the status register is under [expr {[llength $status_gate_names] ? $status_gate_names : "no gate"}]"
if {$flop_root ne $status_root || [llength $flop_root] != 1} {
  error "eco: spare flop [$flop getName] is not on the status register's clock"
}
foreach gate $flop_gates {
  if {[lsearch -exact $status_gates $gate] < 0} {
    error "eco: spare flop [$flop getName] is under [plain [$gate getName]], which the status register is not"
  }
}

# Terms of bit 0, from its next-state gate (A group: set and the bit, B group: set, no status write and
# the data bit, C: out of reset)
set status_gate [lindex [source_of [[$status_0 findITerm D] getNet]] 0]
if {$status_gate eq "" || ![string match OA331* [master_of $status_gate]]} {
  error "eco: bit 0 of u_csr.status is not loaded from an OA331 gate"
}
set sample_0 [find_inst {u_csr.sample_data[0]$_DFFE_PP_}]
set groups {A {} B {} C {}}
foreach iterm [$status_gate getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend groups [string index [[$iterm getMTerm] getName] 0] [$iterm getNet]
  }
}
set set_net ""
set no_write_net ""
foreach net [dict get $groups A] {
  if {![source_is $net $status_0 1]} {
    set set_net $net
  }
}
foreach net [dict get $groups B] {
  if {[source_is $net $sample_0 0] || [source_of $net] eq [source_of $set_net]} continue
  set no_write_net $net
}
set run_net [lindex [dict get $groups C] 0]
if {$set_net eq "" || $no_write_net eq "" || $run_net eq ""} {
  error "eco: the terms of u_csr.status\[0\] are not as expected"
}

# Status write decode
# Synthesis shapes the decode differently from one netlist to the next (an OR4 of no STATUS word, map
# pending, no access and no write, an OR2 of the word compare and the inverted strobe, or a NAND2 of
# both). Its gate combines the STATUS word compare, the one input whose support is the ten sample_word
# flops, with the strobe: true inputs at a NAND or AND, inverted ones at an OR or NOR.
set access [find_inst {u_csr.access$_DFFE_PP_}]
set map_pending [find_inst {u_csr.map_pending$_DFFE_PP_}]
set sample_write [find_inst {u_csr.sample_write$_DFFE_PP_}]
lassign [source_of $no_write_net] write_gate write_parity
if {$write_gate eq "" || $write_parity != 0} {
  error "eco: the status write term of u_csr.status\[0\] does not come straight from a gate"
}
switch -glob [master_of $write_gate] {
  NAND* { set word_true 1 }
  OR* { set word_true 0 }
  default { error "eco: the status write term of u_csr.status\[0\] comes from [master_of $write_gate]" }
}
set word_net ""
foreach iterm [$write_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set support [support_of [$iterm getNet]]
  if {[llength $support] == 10 && [llength [lsearch -all -glob $support {u_csr.sample_word*}]] == 10} {
    if {$word_net ne ""} {
      error "eco: two inputs of the status write term compare the word"
    }
    set word_net [$iterm getNet]
  }
}
if {$word_net eq ""} {
  error "eco: the status write term of u_csr.status\[0\] has no word compare"
}
set write_support [support_of $no_write_net]
foreach register {access map_pending sample_write} {
  if {[lsearch -glob $write_support [string cat u_csr. $register {$*}]] < 0} {
    error "eco: the status write term of u_csr.status\[0\] does not depend on u_csr.$register"
  }
}
if {[llength $write_support] != 13} {
  error "eco: the status write term of u_csr.status\[0\] depends on [llength $write_support] flops, not 13"
}
set no_access_net [[$access findITerm QN] getNet]
set no_map_pending_net [[$map_pending findITerm QN] getNet]
set no_write_flop_net [[$sample_write findITerm QN] getNet]

set report_0_n [[[find_inst {u_csr.last_report[0]$_DFFE_PP_}] findITerm QN] getNet]
set report_1_n [[[find_inst {u_csr.last_report[1]$_DFFE_PP_}] findITerm QN] getNet]
set data_5_n [[[find_inst {u_csr.sample_data[5]$_DFFE_PP_}] findITerm QN] getNet]
set read_5 [find_inst {u_csr.read_data[5]$_DFFE_PP_}]
set bit_n [[$flop findITerm QN] getNet]

begin_change "change 3: STATUS bit 5, P and Q mismatch"
puts "eco: use [$flop getName] for u_csr.status_pq"

# Next state: rst ? 0 : set & P & Q | bit & !(status write & sample_data[5])
set gate [take_spare $spare_set NOR2* $flop "status_pq set, P and Q"]
reconnect $gate A $report_1_n
reconnect $gate B $report_0_n
set both_net [drive_new_net $gate Y eco_b0_status_pq_both]

set gate [take_spare $spare_set NAND2* $flop "status_pq set"]
reconnect $gate A $set_net
reconnect $gate B $both_net
set no_set_net [drive_new_net $gate Y eco_b0_status_pq_no_set]

set gate [take_spare $spare_set NOR2* $flop "status_pq clear"]
reconnect $gate A $no_write_net
reconnect $gate B $data_5_n
set clear_net [drive_new_net $gate Y eco_b0_status_pq_clear]

set gate [take_spare $spare_set OAI21* $flop "status_pq hold or set"]
reconnect $gate A1 $bit_n
reconnect $gate A2 $clear_net
reconnect $gate B $no_set_net
set next_net [drive_new_net $gate Y eco_b0_status_pq_next]

# AO22 with its B pair left on the tie cell serves as AND2
set gate [take_spare $spare_set AO22* $flop "status_pq reset"]
reconnect $gate A1 $next_net
reconnect $gate A2 $run_net
set d_net [drive_new_net $gate Y eco_b0_status_pq_d]
reconnect $flop D $d_net

# Read path: read_data[5] also loads 1 when a read decodes STATUS with the bit set. Such a read loads the
# read value, never map data, and a write loads 0, so the term can be ORed after the register's own load
# select once it is qualified by access, no map pending and no write. The gates come from the set
# nearest read_data[5], but for the decode.
set read_set [spare_set_near $read_5 0]
puts "eco: read path of bit 5, spare set $read_set"
if {$word_true} {
  set gate [take_spare $read_set INV* $read_5 "status_pq read, word compare inverted"]
  reconnect $gate A $word_net
  set not_status_word_net [drive_new_net $gate Y eco_b0_status_pq_not_word]
} else {
  set not_status_word_net $word_net
}

set gate [take_spare $read_set NOR2* $read_5 "status_pq read, STATUS word"]
reconnect $gate A $not_status_word_net
reconnect $gate B $bit_n
set read_word_net [drive_new_net $gate Y eco_b0_status_pq_read_word]

# The decode is formed in the set nearest the access and map pending flops, so that their weak outputs
# drive a short wire. map_pending starts the map lookup's slowest path, which a wire across to the read
# set made 1.4 ps late at SS.
set decode_set [spare_set_near $map_pending 0]
puts "eco: read decode of bit 5, spare set $decode_set"
set gate [take_spare $decode_set INV* $access "status_pq read, access"]
reconnect $gate A $no_access_net
set access_net [drive_new_net $gate Y eco_b0_status_pq_access]

set gate [take_spare $decode_set NAND2* $map_pending "status_pq read, no decode"]
reconnect $gate A $access_net
reconnect $gate B $no_map_pending_net
set no_decode_net [drive_new_net $gate Y eco_b0_status_pq_no_decode]

# OAI21 with both A inputs on one net serves as NAND2, AOI21 so as NOR2
set gate [take_spare $read_set OAI21* $read_5 "status_pq read, no read of the word"]
reconnect $gate A1 $read_word_net
reconnect $gate A2 $read_word_net
reconnect $gate B $no_write_flop_net
set no_read_word_net [drive_new_net $gate Y eco_b0_status_pq_no_read_word]

set gate [take_spare $read_set AOI21* $read_5 "status_pq read, term"]
reconnect $gate A1 $no_read_word_net
reconnect $gate A2 $no_read_word_net
reconnect $gate B $no_decode_net
set read_term_net [drive_new_net $gate Y eco_b0_status_pq_read_term]

set read_d_net [[$read_5 findITerm D] getNet]
set gate [take_spare $read_set AO22* $read_5 "status_pq read, OR into bit 5"]
reconnect $gate A1 $read_term_net
reconnect $gate A2 $read_term_net
reconnect $gate B1 $read_d_net
reconnect $gate B2 $read_d_net
set read_net [drive_new_net $gate Y eco_b0_read_data_5_d]
reconnect $read_5 D $read_net
end_change

foreach object $held_again {
  $object setDoNotTouch 1
}

# Reroute of the touched nets
# The clock nets' wiring is recorded first, since the router may move any wire near the changed nets.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set encoding {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend encoding [$wire getOpcode $index] [$wire getData $index]
  }
  return $encoding
}
set clock_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_wires [$net getName] [wire_signature $net]
  }
}

dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [dict size $touched_nets] nets to route: [lsort [lmap net [dict keys $touched_nets] {plain $net}]]"

# The router moves wires near the changed nets to make way, clock wires too, unless they are fixed
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED"} {
    $net setWireType FIXED
    lappend clock_nets $net
  }
}
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/eco_b0_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)
foreach net $clock_nets {
  $net setWireType ROUTED
}
set drc_file [open $build/eco_b0_drc.rpt]
set violations [regexp -all {violation type} [read $drc_file]]
close $drc_file
puts "eco: $violations violations left by the router"

set moved_clocks {}
dict for {name signature} $clock_wires {
  if {[wire_signature [$block findNet $name]] ne $signature} {
    lappend moved_clocks [plain $name]
  }
}
puts "eco: [llength $moved_clocks] of [dict size $clock_wires] clock nets rerouted [join $moved_clocks]"

set antennas [check_antennas -report_file $build/antenna.rpt]
puts "eco: $antennas antenna violations"

write_db $build/final.odb
write_def $build/final.def

# Netlist without taps and fillers, as the A0 finishing stage writes it
set physical_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build/final.v

# Extracted wires at the slow corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef

# Spare-cell map of the B0 layout
run_hook flow/spares.tcl

if {$violations > 0 || $antennas > 0 || [llength $moved_clocks] > 0} {
  error "eco: the B0 layout has $violations router violations, $antennas antenna violations and\
    [llength $moved_clocks] rerouted clock nets"
}
