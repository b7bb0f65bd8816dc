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

# the worst hold path through the cell at this corner, over the modes that
# repair held, and the scenes that time any path through it
proc worst_path {hold_cell} {
  global scenes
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
  return [list $path $timed_scenes]
}

# The cause is read off the worst path, and the first rule that fits decides.
# A path that both modes time keeps its cause in either, so that the split
# does not change with the mode that happens to be worse.
proc cause_of {path timed_scenes} {
  global partition scenes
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

# the delay of the cell on the path from its input to its output, and that
# of every hold cell on the path
proc hold_delays {path hold_cell} {
  set arrivals {}
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  if {![dict exists $arrivals $hold_cell/A] || ![dict exists $arrivals $hold_cell/Y]} {
    return ""
  }
  set chain 0.0
  dict for {pin arrival} $arrivals {
    if {[regexp {^(hold[0-9]+)/Y$} $pin -> cell] && [dict exists $arrivals $cell/A]} {
      set chain [expr {$chain + $arrival - [dict get $arrivals $cell/A]}]
    }
  }
  return [list [expr {[dict get $arrivals $hold_cell/Y] - [dict get $arrivals $hold_cell/A]}] $chain]
}

# Hold repair names its cells hold<N> and takes buffers and delay cells. A
# later resize keeps the name.
set causes {pipe memory branches boundary scan shift other untimed}
foreach cause $causes {
  foreach table {count area needed needed_area chained} {
    set ${table}($cause) 0
  }
}
set total_area 0.0
set unjudged {}
foreach inst [standard_cells] {
  set total_area [expr {$total_area + [cell_area $inst]}]
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    continue
  }
  set name [$inst getName]
  lassign [worst_path $name] path timed_scenes
  set cause [cause_of $path $timed_scenes]
  incr count($cause)
  set area($cause) [expr {$area($cause) + [cell_area $inst]}]

  # A cell is needed where its path would miss hold without the cell's own
  # delay. An untimed cell holds no path.
  if {$path eq ""} {
    continue
  }
  set delays [hold_delays $path $name]
  if {$delays eq ""} {
    lappend unjudged $name
    continue
  }
  lassign $delays delay chain
  set slack [get_property $path slack]
  if {$slack - $delay < 0} {
    incr needed($cause)
    set needed_area($cause) [expr {$needed_area($cause) + [cell_area $inst]}]
  }
  # Cells in series can each be spare while the path needs some of them, so
  # the cells whose path misses without all of its hold cells are counted too.
  if {$slack - $chain < 0} {
    incr chained($cause)
  }
}

proc share {value} {
  global total_area
  return [expr {100 * $value / $total_area}]
}

set row "hold %-3s %-14s %6s %10s %8s %7s %10s %9s %8s"
set line "hold %-3s %-14s %6d %10.1f %8.2f %7d %10.1f %9.2f %8d"
puts [format $row corner cause cells area_um2 share_% needed needed_um2 needed_% on_path]
foreach cause $causes {
  puts [format $line $corner $cause $count($cause) $area($cause) [share $area($cause)] \
    $needed($cause) $needed_area($cause) [share $needed_area($cause)] $chained($cause)]
}

set groups {
  memory_pins {memory}
  boundary_pipe {boundary pipe}
  scan_shift {scan shift}
  other {branches other untimed}
}
set hold_count 0
set hold_area 0.0
set needed_count 0
set needed_total 0.0
set chained_count 0
puts [format $row corner group cells area_um2 share_% needed needed_um2 needed_% on_path]
foreach {group members} $groups {
  lassign {0 0.0 0 0.0 0} group_count group_area group_needed group_needed_area group_chained
  foreach cause $members {
    incr group_count $count($cause)
    set group_area [expr {$group_area + $area($cause)}]
    incr group_needed $needed($cause)
    set group_needed_area [expr {$group_needed_area + $needed_area($cause)}]
    incr group_chained $chained($cause)
  }
  puts [format $line $corner $group $group_count $group_area [share $group_area] \
    $group_needed $group_needed_area [share $group_needed_area] $group_chained]
  incr hold_count $group_count
  set hold_area [expr {$hold_area + $group_area}]
  incr needed_count $group_needed
  set needed_total [expr {$needed_total + $group_needed_area}]
  incr chained_count $group_chained
}
puts [format $line $corner total $hold_count $hold_area [share $hold_area] \
  $needed_count $needed_total [share $needed_total] $chained_count]

# Every level repairs hold at its PIPE inputs, memories or chains, so a
# database without a single hold cell means that their naming changed.
if {!$hold_count} {
  result "hold_area $corner" 0 "no cell named by hold repair in $::env(REPORT_DB)"
  finish
}

if {[llength $unjudged]} {
  result "hold_needed $corner" 0 "[llength $unjudged] cells not found on their own worst path, first [lindex $unjudged 0]"
}

set limit [dict get $limits hold_area]
result "hold_area $corner" [expr {[share $hold_area] <= $limit}] [format "%d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells, limit %s%%" \
  $hold_count $hold_area [share $hold_area] $total_area $limit]

finish
