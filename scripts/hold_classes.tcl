# Hold need by endpoint class at FF, in both modes
# Sourced by the clock-tree stage before and after hold repair, and run alone on a routed database
# (DESIGN_DB, HOLD_TABLE) for the delay cells that repair left in each class.

proc hold_plain {name} {
  string map {\\ {}} $name
}

# First-level subtree of a clock pin: the last gate met on the way back to the root, "free" if none
proc hold_subtree {net} {
  global hold_subtree_of
  if {[info exists hold_subtree_of($net)]} {
    return $hold_subtree_of($net)
  }
  set start $net
  set gate free
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [hold_plain [$inst getName]]
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  regsub {\.u_icg$} $gate {} gate
  set hold_subtree_of($start) $gate
  return $gate
}

proc hold_clock_subtree {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [$block findInst [hold_plain [get_full_name [get_property $pin instance]]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
  }
  if {$inst eq "NULL"} {
    return unknown
  }
  foreach clock_pin {CLK clk} {
    set iterm [$inst findITerm $clock_pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [hold_subtree [$iterm getNet]]
    }
  }
  return unknown
}

# Class of a hold path from its start and end pins
proc hold_class {start end} {
  set end_name [get_full_name $end]
  set end_port [get_property $end is_port]
  if {!$end_port} {
    set end_cell [get_property [get_property $end instance] ref_name]
    set end_pin [get_property $end lib_pin_name]
    if {[string match fakeram* $end_cell]} {
      switch -glob $end_pin {
        addr_in* { return "array address" }
        wd_in* { return "array data" }
        w_mask_in* { return "array mask" }
        default { return "array enables" }
      }
    }
    if {$end_pin eq "SI"} {
      return "scan path"
    }
    if {$end_pin eq "SE"} {
      return "scan enable"
    }
  } else {
    return "output port"
  }
  if {[get_property $start is_port]} {
    set port [get_full_name $start]
    switch -glob $port {
      lane_* { return "lane inputs" }
      rpt_* { return "report inputs" }
      csr_* { return "register-port inputs" }
      scan_* { return "scan inputs" }
      default { return "other inputs" }
    }
  }
  set from [hold_clock_subtree $start]
  set to [hold_clock_subtree $end]
  if {$from eq $to} {
    return "inside one subtree"
  }
  return "between subtrees"
}

# Endpoints below the margin at FF in both modes, by class: count, worst slack and total shortfall
proc hold_need_table {file margin_ps} {
  # find_timing_paths takes the user's unit (ps), and slacks come back in seconds
  set margin [sta::time_ui_sta $margin_ps]
  array set count {}
  array set worst {}
  array set shortfall {}
  set detail [open [file rootname $file].csv w]
  puts $detail "scene,class,slack_ps,start,end"
  foreach scene {fast shift_fast} {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max $margin_ps]
    foreach path_end $paths {
      set slack [$path_end slack]
      set start [get_property $path_end startpoint]
      set class "[hold_class $start [$path_end pin]]"
      set key "$scene,$class"
      if {![info exists count($key)]} {
        set count($key) 0
        set worst($key) $slack
        set shortfall($key) 0.0
      }
      incr count($key)
      set worst($key) [expr {min($worst($key), $slack)}]
      set shortfall($key) [expr {$shortfall($key) + $margin - $slack}]
      puts $detail [format "%s,%s,%.1f,%s,%s" $scene $class [sta::time_sta_ui $slack] \
        [get_full_name $start] [get_full_name [$path_end pin]]]
    }
  }
  close $detail
  set out [open $file w]
  puts $out [format "%-12s %-22s %10s %12s %16s" scene class endpoints "worst (ps)" "shortfall (ns)"]
  foreach key [lsort [array names count]] {
    lassign [split $key ,] scene class
    puts $out [format "%-12s %-22s %10d %12.1f %16.2f" $scene $class $count($key) \
      [sta::time_sta_ui $worst($key)] [expr {[sta::time_sta_ui $shortfall($key)] / 1000.0}]]
  }
  close $out
}

# Delay cells by the class of the worst hold path through each, at FF in either mode
proc hold_cell_table {file} {
  set block [ord::get_db_block]
  array set count {}
  set total 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match hold* [$inst getName]] && ![string match HB* $master]} {
      continue
    }
    incr total
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set class unknown
    set best inf
    foreach scene {fast shift_fast} {
      set paths [find_timing_paths -path_delay min -scenes $scene -through $output -group_path_count 1 \
        -endpoint_path_count 1]
      foreach path_end $paths {
        if {[$path_end slack] < $best} {
          set best [$path_end slack]
          set class [hold_class [get_property $path_end startpoint] [$path_end pin]]
        }
      }
    }
    if {![info exists count($class)]} {
      set count($class) 0
    }
    incr count($class)
  }
  set out [open $file w]
  puts $out [format "%-22s %10s" class "delay cells"]
  foreach class [lsort [array names count]] {
    puts $out [format "%-22s %10d" $class $count($class)]
  }
  puts $out [format "%-22s %10d" total $total]
  close $out
}

# Hold slack of every endpoint under the limit at FF in both modes, for the comparison with sign-off
proc hold_endpoint_dump {file limit_ps} {
  set out [open $file w]
  puts $out "mode\tslack_ns\tendpoint"
  foreach {scene mode} {fast func shift_fast shift} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
        -endpoint_path_count 1 -slack_max $limit_ps] {
      puts $out [format "%s\t%.6f\t%s" $mode [expr {[sta::time_sta_ui [$path_end slack]] / 1000.0}] \
        [get_full_name [$path_end pin]]]
    }
  }
  close $out
}

if {[info exists ::env(HOLD_TABLE)] && ![info exists stage_input]} {
  set stage_input $::env(DESIGN_DB)
  source flow/open.tcl
  source flow/corners.tcl
  read_constraints_on_tree
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
  hold_cell_table $::env(HOLD_TABLE)
  if {[info exists ::env(HOLD_DUMP)]} {
    hold_endpoint_dump $::env(HOLD_DUMP) 50
  }
}
