# Scan chains by location, before detailed placement

# The stage sources this at global level, so the steps run in a procedure
# whose variables stay local and leave the stage's untouched.
namespace eval ::scan_stitch {}

proc ::scan_stitch::run {} {
  array unset ::dft_clock_root
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set out_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
  file mkdir $out_dir
  set core_chains 15

  # Clock port behind a clock pin, through clock gates, buffers and inverters
  proc dft_clock_root {net} {
    set start $net
    if {[info exists ::dft_clock_root($start)]} {
      return $::dft_clock_root($start)
    }
    set root ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set port ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set port [$bterm getName]
        }
      }
      if {$port ne ""} {
        set root $port
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {[$master findMTerm CLK] ne "NULL"} {
        set net [[[$driver getInst] findITerm CLK] getNet]
        continue
      }
      set inputs {}
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    set ::dft_clock_root($start) $root
    return $root
  }

  proc dft_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc dft_plain_name {name} {
    return [string map {\\[ [ \\] ]} $name]
  }

  # One level of the scan enable tree
  # Sinks are grouped by square of the given size, at most max_fanout to a
  # buffer placed at their centre. Returns the new buffers' inputs.
  proc dft_buffer_level {block master sinks square max_fanout prefix} {
    array set bucket {}
    foreach iterm $sinks {
      lassign [dft_center [$iterm getInst]] x y
      lappend bucket([expr {$x / $square}]_[expr {$y / $square}]) [list $x $y $iterm]
    }
    set inputs {}
    foreach key [lsort -dictionary [array names bucket]] {
      set members [lsort -integer -index 0 $bucket($key)]
      for {set start 0} {$start < [llength $members]} {incr start $max_fanout} {
        set chunk [lrange $members $start [expr {$start + $max_fanout - 1}]]
        set name "${prefix}_[incr ::dft_buffer_count]"
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $chunk {
          lassign $member x y iterm
          $iterm disconnect
          $iterm connect $net
          incr sum_x $x
          incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
      }
    }
    return $inputs
  }

  # Scan flops by clock domain
  set core_flops {}
  set csr_flops {}
  set vt R
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]]} {
      continue
    }
    set vt [lindex [split [$master getName] _] end]
    lassign [dft_center $inst] x y
    set falling [string match SDFL* [$master getName]]
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [dft_clock_root $clock_net]
    switch -- $domain {
      clk_core { lappend core_flops [list $x $y $falling $inst [$clock_net getName]] }
      clk_csr { lappend csr_flops [list $x $y $falling $inst [$clock_net getName]] }
      default { error "scan_stitch: [$inst getName] is clocked from '$domain'" }
    }
  }

  # Chain order
  # The core flops are cut into bands of equal count by height. Each chain runs
  # east along the lower half of its band and back west along the upper half,
  # so both ends lie near the scan ports on the west edge. Falling-edge flops
  # go first in a chain, so that no stage is skipped in shift.
  # The flops of one clock net then follow each other, the nets in the order of their mean place along
  # the band. A link between two clock nets needs hold buffers for the skew between their subtrees.
  # Grouped in windows of 64 flops, chains crossed nets in 3,540 links and needed 1,821 delay cells at the
  # clock tree; grouped over the whole band they cross in 821 and needed 283, for 77% more scan wire.
  # Windows of 1,024 flops crossed in 1,302 and needed 887.
  proc dft_order {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 0 [lrange $members $half end]]]
    set falling {}
    set rising {}
    foreach member $order {
      if {[lindex $member 2]} {
        lappend falling $member
      } else {
        lappend rising $member
      }
    }
    set result {}
    foreach member [concat [dft_group_nets $falling] [dft_group_nets $rising]] {
      lappend result [lindex $member 3]
    }
    return $result
  }

  proc dft_group_nets {members} {
    set nets {}
    set sums {}
    set position 0
    foreach member $members {
      set net [lindex $member 4]
      dict lappend nets $net $member
      dict incr sums $net $position
      incr position
    }
    set ranked {}
    dict for {net flops} $nets {
      lappend ranked [list [expr {double([dict get $sums $net]) / [llength $flops]}] $net]
    }
    set result {}
    foreach entry [lsort -real -index 0 $ranked] {
      lappend result {*}[dict get $nets [lindex $entry 1]]
    }
    return $result
  }

  set core_flops [lsort -integer -index 1 $core_flops]
  set count [llength $core_flops]
  set chains {}
  for {set c 0} {$c < $core_chains} {incr c} {
    set first [expr {$c * $count / $core_chains}]
    set last [expr {($c + 1) * $count / $core_chains - 1}]
    lappend chains [list clk_core [dft_order [lrange $core_flops $first $last]]]
  }

  # Ports to chains
  # The csr chain takes the last port, and the core bands take the others in
  # the order of their pins' height on the edge.
  set ports {}
  for {set i 0} {$i < $core_chains} {incr i} {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    set y $i
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    lappend ports [list $i $y]
  }
  set port_order {}
  foreach port [lsort -integer -index 1 $ports] {
    lappend port_order [lindex $port 0]
  }
  lappend port_order $core_chains
  lappend chains [list clk_csr [dft_order $csr_flops]]

  # Stitch
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
  set order_file [open [file join $out_dir scan_chains.csv] w]
  puts $order_file "chain,position,instance,clock"
  foreach port $port_order chain $chains {
    lassign $chain clock members
    set in_bterm [$block findBTerm "scan_in\[$port\]"]
    set out_bterm [$block findBTerm "scan_out\[$port\]"]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$port"]
      $in_bterm connect $net
    }
    set position 0
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${port}_$position"]
        $qn connect $net
      }
      puts $order_file "$port,$position,[dft_plain_name [$inst getName]],$clock"
      incr position
    }

    # The scan output is tied low until here: drop the tie and its buffers.
    set old [$out_bterm getNet]
    if {$old ne "NULL"} {
      $out_bterm disconnect
    }
    while {$old ne "NULL" && [$old getBTermCount] == 0 && [llength [$old getITerms]] <= 1} {
      set driver [$old getFirstOutput]
      odb::dbNet_destroy $old
      set old "NULL"
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
          set old [$input getNet]
        }
        odb::dbInst_destroy $inst
      }
    }
    set out_net [odb::dbNet_create $block "scan_out_$port"]
    $out_bterm connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[dft_center [lindex $members end]]
    $buffer setPlacementStatus PLACED
    puts "scan_stitch: chain $port, $clock, [llength $members] flops"
  }
  close $order_file

  # Scan enable tree
  set scan_en_net [[$block findBTerm scan_en] getNet]
  set sinks {}
  foreach iterm [$scan_en_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      lappend sinks $iterm
    }
  }
  set sink_count [llength $sinks]
  set enable_master [$db findMaster BUFx4_ASAP7_75t_$vt]
  set square [expr {25 * $dbu}]
  set levels 0
  set ::dft_buffer_count 0
  while {[llength $sinks] > 16} {
    set sinks [dft_buffer_level $block $enable_master $sinks $square 24 "scan_en_$levels"]
    set square [expr {$square * 4}]
    incr levels
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $scan_en_net
  }
  puts "scan_stitch: scan_en reaches $sink_count pins through $::dft_buffer_count buffers in $levels levels"

  global_connect

  # Spare-cell map with the chains
  source [file join [file dirname [info script]] spares.tcl]
}

::scan_stitch::run
