# Scan flop swap on the floorplan database

# The stage sources this at global level, so the steps run in a procedure
# whose variables stay local and leave the stage's untouched.
namespace eval ::scan_swap {}

proc ::scan_swap::run {} {
  array unset ::dft_clock_root
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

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

  # Driving instance of a net, looking back through buffers and inverters
  proc dft_driver_behind_buffers {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return $inst
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # Input pins that a net reaches through buffers and inverters
  proc dft_loads_behind_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net ne "NULL"} {
          lappend loads {*}[dft_loads_behind_buffers $out_net]
        }
      } else {
        lappend loads $iterm
      }
    }
    return $loads
  }

  proc dft_is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
  }

  proc dft_flop_output {inst} {
    foreach pin {QN Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
    return "NULL"
  }

  # Scan twin of each plain flop
  # The scan flops have QN only. A Q flop gets an inverter on its D, so that
  # QN gives the old Q and the register keeps the value that the RTL names.
  set twins {
    {^DFFHQNx([123])_ASAP7_75t_(\w+)$} {SDFHx\1_ASAP7_75t_\2}
    {^DFFHQx4_ASAP7_75t_(\w+)$}        {SDFHx4_ASAP7_75t_\1}
    {^DFFLQNx([123])_ASAP7_75t_(\w+)$} {SDFLx\1_ASAP7_75t_\2}
    {^DFFLQx4_ASAP7_75t_(\w+)$}        {SDFLx4_ASAP7_75t_\1}
  }

  # Registers by clock domain
  set flops {}
  foreach inst [$block getInsts] {
    if {[dft_is_flop $inst]} {
      lappend flops $inst
      set domain($inst) [dft_clock_root [[$inst findITerm CLK] getNet]]
    }
  }

  # Crossing first stages
  # A first stage is the synchronizer's register named meta, or any register
  # that samples a register of another clock and feeds exactly one register
  # of its own clock. Held data that is sampled under a qualifier feeds logic
  # instead, so it stays scannable.
  set first_stages {}
  foreach inst $flops {
    set out_net [[dft_flop_output $inst] getNet]
    if {[regexp {\.meta(\$|$)} [$inst getName]]} {
      lappend first_stages $inst
      set keep($inst) 1
      continue
    }
    set source [dft_driver_behind_buffers [[$inst findITerm D] getNet]]
    if {$source eq "" || ![dft_is_flop $source] || $domain($source) eq $domain($inst) || $out_net eq "NULL"} {
      continue
    }
    set loads [dft_loads_behind_buffers $out_net]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[dft_is_flop $next] && [[$load getMTerm] getName] eq "D" && $domain($next) eq $domain($inst)} {
      lappend first_stages $inst
      set keep($inst) 1
    }
  }

  # Swap
  set scan_en_net [[$block findBTerm scan_en] getNet]
  if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
  }
  set area_before 0.0
  set area_after 0.0
  set swapped 0
  set inverted 0
  set no_twin {}
  foreach inst $flops {
    set master [$inst getMaster]
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[info exists keep($inst)]} {
      set area_after [expr {$area_after + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      continue
    }
    set twin ""
    foreach {pattern replacement} $twins {
      if {[regsub $pattern [$master getName] $replacement twin]} {
        break
      }
      set twin ""
    }
    if {$twin eq ""} {
      if {![string match SDF* [$master getName]]} {
        lappend no_twin $inst
      }
      set area_after [expr {$area_after + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      continue
    }
    set scan_master [$db findMaster $twin]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no master $twin for [$inst getName]"
    }

    # The scan flop takes the name, place and nets of the old one.
    set name [$inst getName]
    array unset pin_net
    foreach iterm [$inst getITerms] {
      set pin_net([[$iterm getMTerm] getName]) [$iterm getNet]
    }
    set placement [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$placement ni {NONE UNPLACED}} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $placement
    }
    if {[info exists pin_net(Q)]} {
      set pin_net(QN) $pin_net(Q)
      set vt [lindex [split $twin _] end]
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] "scan_d_inverter_$inverted"]
      set d_net [odb::dbNet_create $block "scan_d_inverter_${inverted}_out"]
      [$inverter findITerm A] connect $pin_net(D)
      [$inverter findITerm Y] connect $d_net
      set pin_net(D) $d_net
      foreach pin {VDD VSS} {
        if {[info exists pin_net($pin)] && $pin_net($pin) ne "NULL"} {
          [$inverter findITerm $pin] connect $pin_net($pin)
        }
      }
      incr inverted
    }
    foreach pin {CLK D QN VDD VSS} {
      if {[info exists pin_net($pin)] && $pin_net($pin) ne "NULL"} {
        [$scan_inst findITerm $pin] connect $pin_net($pin)
      }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    $scan_inst setDoNotTouch $dont_touch
    set area_after [expr {$area_after + [$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    incr swapped
  }

  # Summary
  puts "scan_swap: $swapped flops swapped to scan flops, $inverted of them with an inverter on D"
  puts "scan_swap: [llength $first_stages] crossing first stages left off the chains"
  foreach inst $first_stages {
    puts "  first stage  [$inst getName]  ($domain($inst))"
  }
  puts "scan_swap: [llength $no_twin] flops without a scan twin left off the chains"
  foreach inst $no_twin {
    puts "  no twin  [$inst getName]  [[$inst getMaster] getName]"
  }
  puts [format "scan_swap: flop area %.1f um2 before, %.1f um2 after" $area_before $area_after]
}

::scan_swap::run
