source [file join [file dirname [info script]] report_common.tcl]

set modes $::env(REPAIR_MODES)
load_final "hold_area $corner" $modes
set scenes [mode_scenes [list $corner] $modes]

set partition ""
if {[info exists ::env(PARTITION_MASTER)]} {
  set partition $::env(PARTITION_MASTER)
}

# the cell's master, or an empty name for a port
proc master_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_macro {master} {
  return [expr {$master ne "" && [[[ord::get_db] findMaster $master] isBlock]}]
}

# the clock gate ahead of a register and the root behind it (the clock
# multiplexer or the port), followed through the tree's buffers
proc branch_of {cell} {
  global branches
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
  if {$clock_pin eq ""} {
    return {}
  }
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set net [[$inst findITerm [get_property $clock_pin lib_pin_name]] getNet]
  set start [$net getName]
  if {[info exists branches($start)]} {
    return $branches($start)
  }
  set gate ""
  set root ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root [$net getName]
      break
    }
    set inst [$driver getInst]
    set cell [get_cells [$inst getName]]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $cell is_clock_gate] && $gate eq ""} {
      set gate [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root [$inst getName]
      break
    }
  }
  set branches($start) [list $gate $root]
  return $branches($start)
}

# The cause is read off the worst hold path through the cell at this corner,
# over the modes that repair held, and the first rule that fits decides. A
# path that both modes time keeps its cause in either, so that the split does
# not change with the mode that happens to be worse.
proc cause_of {hold_cell} {
  global partition scenes
  set path ""
  set timed_scenes {}
  foreach scene $scenes {
    set candidate [lindex [find_timing_paths -path_delay min -through [get_pins $hold_cell/A] -scenes $scene \
      -group_path_count 1] 0]
    if {$candidate eq ""} {
      continue
    }
    lappend timed_scenes $scene
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    return untimed
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_master [master_of $start]
  set end_master [master_of $end]

  if {$start_master eq "" && [string match pipe_* $start_name]} {
    return pipe
  }
  if {[is_macro $end_master] && $end_master ne $partition} {
    return memory
  }
  if {[string match scan_* $start_name] || [string match scan_* $end_name] ||
      $end_master eq $::env(SCAN_LOCKUP_CELL) || ($end_master ne "" && [get_property $end lib_pin_name] in {SI SE})} {
    return scan
  }
  if {$start_master in [list "" $partition] || $end_master in [list "" $partition]} {
    return boundary
  }
  lassign [branch_of [get_cells -of_objects $start]] start_gate start_root
  lassign [branch_of [get_cells -of_objects $end]] end_gate end_root
  if {$start_root eq $end_root && $start_gate ne $end_gate} {
    return branches
  }
  # a path between roots, or one that only the shift scene times
  if {$start_root ne $end_root || [lindex $scenes 0] ni $timed_scenes} {
    return shift
  }
  return other
}

# Hold repair names its cells hold<N> and takes buffers and delay cells. A
# later resize keeps the name.
set causes {pipe memory branches boundary scan shift other untimed}
foreach cause $causes {
  set count($cause) 0
  set area($cause) 0.0
}
set total_area 0.0
foreach inst [standard_cells] {
  set total_area [expr {$total_area + [cell_area $inst]}]
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    continue
  }
  set cause [cause_of [$inst getName]]
  incr count($cause)
  set area($cause) [expr {$area($cause) + [cell_area $inst]}]
}

set hold_count 0
set hold_area 0.0
puts [format "hold %-3s %-10s %6s %10s %8s" corner cause cells area_um2 share_%]
foreach cause $causes {
  incr hold_count $count($cause)
  set hold_area [expr {$hold_area + $area($cause)}]
  puts [format "hold %-3s %-10s %6d %10.1f %8.2f" $corner $cause $count($cause) $area($cause) [expr {100 * $area($cause) / $total_area}]]
}

# Every level repairs hold at its PIPE inputs, memories or chains, so a
# database without a single hold cell means that their naming changed.
if {!$hold_count} {
  result "hold_area $corner" 0 "no cell named by hold repair in $::env(REPORT_DB)"
  finish
}

set share [expr {100 * $hold_area / $total_area}]
set limit [dict get $limits hold_area]
result "hold_area $corner" [expr {$share <= $limit}] [format "%d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells, limit %s%%" \
  $hold_count $hold_area $share $total_area $limit]

finish
