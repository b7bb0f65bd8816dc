source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
set power_dir $::env(POWER_DIR)
file mkdir $power_dir

# A placed database keeps ideal clocks, since propagated ones would give its
# untreed clock nets slews of nanoseconds. It has no tree buffers to count.
set routed [expr {$::env(POWER_STAGE) eq "routed"}]
set ::clock_tree_built $routed
read_libraries
read_db $::env(POWER_DB)
puts "database $::env(POWER_DB), $::env(POWER_STAGE), activity at $::env(POWER_SCOPE)"
read_timing_constraints
if {$routed} {
  set_propagated_clock [all_clocks]
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAULT $text"
}

proc activity {pin} {
  return [get_property $pin activity]
}

# ports and the output pins of every cell, for the renaming of the dump
set block [ord::get_db_block]
set pins_file $power_dir/pins.txt
set stream [open $pins_file w]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  puts $stream "port [$bterm getName]"
}
set sequential {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set is_register [expr {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [[$iterm getMTerm] getName]
      puts $stream "pin [$inst getName] $pin $is_register"
      if {$is_register} {
        lappend sequential [get_pins [$inst getName]/$pin]
      }
    }
  }
}
close $stream

# macros and partitions, for the block's sum
set stream [open $power_dir/macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $stream

# clock pins behind a clock net, through the tree's buffers and inverters
proc clock_sinks {pin} {
  set sinks {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend sinks {*}[clock_sinks $output]
      }
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

# root gates that capture and drain open, told from the free ones, whose
# enables come from ports alone
set gated {}
foreach cell [get_cells -quiet -filter "is_clock_gate" *] {
  set name [get_full_name $cell]
  set sinks [clock_sinks [get_pins $name/GCLK]]
  set registers 0
  foreach start [get_fanin -to [get_pins $name/ENA] -startpoints_only] {
    if {![llength [get_ports -quiet [get_full_name $start]]]} {
      incr registers
    }
  }
  if {$registers} {
    dict set gated $name $sinks
    puts "gated branch $name: [llength $sinks] clock pins"
  } else {
    puts "free branch $name: [llength $sinks] clock pins"
  }
}
if {![dict size $gated]} {
  fault "no root clock gate with a functional enable in $design"
}

# Units of the breakdown. A cell whose every output is a clock is the power
# tool's clock network. Then come the buffer chains at the ports, the band's
# apart, and the cells named by a unit's RTL hierarchy. Synthesis leaves the
# other cells unnamed (_12345_, hold and repair buffers): each takes the unit
# of the nearest named cell or memory that it feeds, and else of the nearest
# one that feeds it. A register named by no unit is the rest's.
set unit_patterns $::env(POWER_UNITS)
set band_ports [expr {[info exists ::env(BAND_PORTS)] ? $::env(BAND_PORTS) : {}}]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# a register's name up to its bit, a hierarchical one up to its first level
proc unit_of_name {name} {
  global unit_patterns
  set base [lindex [split $name .] 0]
  if {![string match *.* $name]} {
    regsub {[\[$].*$} $base {} base
  }
  foreach pattern $unit_patterns {
    if {[string match $pattern $base]} {
      return $pattern
    }
  }
  return ""
}

set lib_kinds {}
proc lib_kind {inst} {
  global lib_kinds
  set master [[$inst getMaster] getName]
  if {![dict exists $lib_kinds $master]} {
    set cell [get_lib_cells -quiet */$master]
    if {$cell eq ""} {
      dict set lib_kinds $master none
    } elseif {[get_property [lindex $cell 0] is_buffer]} {
      dict set lib_kinds $master buffer
    } else {
      dict set lib_kinds $master other
    }
  }
  return [dict get $lib_kinds $master]
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ![sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      return 0
    }
  }
  return 1
}

set logic_cells {}
set macros_and_cells {}
set cell_group {}
set cell_unit {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [lib_kind $inst] eq "none"} {
    continue
  }
  lappend macros_and_cells $inst
  if {[$master isBlock]} {
    continue
  }
  lappend logic_cells $inst
  set sta_cell [sta::db_inst_to_sta $inst]
  if {[is_clock_cell $inst]} {
    dict set cell_group $inst clock
    dict set cell_unit $inst clock_tree
  } elseif {[get_property $sta_cell is_sequential]} {
    dict set cell_group $inst sequential
  } else {
    dict set cell_group $inst combinational
  }
}

proc free_cell {inst} {
  global cell_unit cell_group
  return [expr {[dict exists $cell_group $inst] && ![dict exists $cell_unit $inst]}]
}

# buffer chains from the input ports and into the output ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set unit port_buffers
  foreach pattern $band_ports {
    if {[string match $pattern [$bterm getName]]} {
      set unit port_band
    }
  }
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [free_cell $inst] && [lib_kind $inst] eq "buffer"} {
          dict set cell_unit $inst $unit
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[free_cell $inst] && [lib_kind $inst] eq "buffer"} {
        dict set cell_unit $inst $unit
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
}

# named cells, memories and registers
set queue {}
set matched {}
foreach inst $macros_and_cells {
  if {[dict exists $cell_unit $inst]} {
    continue
  }
  set unit [unit_of_name [plain_name $inst]]
  if {$unit ne ""} {
    dict incr matched $unit
  } elseif {[dict exists $cell_group $inst] && [dict get $cell_group $inst] eq "sequential"} {
    set unit rest
  } else {
    continue
  }
  dict set cell_unit $inst $unit
  lappend queue $inst
}
foreach pattern $unit_patterns {
  if {![dict exists $matched $pattern]} {
    fault "unit $pattern matches no cell of $design"
  }
}

# unnamed cells by the cells that they feed, then by those that feed them
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set unit [dict get $cell_unit $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [free_cell [$driver getInst]]} {
      dict set cell_unit [$driver getInst] $unit
      lappend queue [$driver getInst]
    }
  }
}
set queue [dict keys $cell_unit]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set unit [dict get $cell_unit $inst]
  if {$unit eq "clock_tree"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && [free_cell [$sink getInst]]} {
        dict set cell_unit [$sink getInst] $unit
        lappend queue [$sink getInst]
      }
    }
  }
}

set unit_cells {}
foreach inst $logic_cells {
  if {![dict exists $cell_unit $inst]} {
    dict set cell_unit $inst rest
  }
  dict incr unit_cells [dict get $cell_unit $inst]
}
puts "breakdown units: [join [lmap {unit count} $unit_cells {format "%s %d" $unit $count}] {, }] cells"

proc group_power {} {
  with_output_to_variable text {report_power -digits 6}
  set groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
        internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      error "report_power gave no $group line"
    }
  }
  return $groups
}

set min_register_pct $::env(POWER_MIN_REGISTER_PCT)
set results {}
set breakdown_file [open $power_dir/$corner.breakdown w]
foreach {run vcd begin end kind} $::env(POWER_RUNS) {
  puts "run $run, $kind, $begin to $end ns of $vcd"
  set mapped $power_dir/$run.netlist.vcd
  if {[catch {exec $::env(PYTHON) [file join [file dirname [info script]] map_activity.py] --vcd $vcd \
      --scope $::env(POWER_SCOPE) --pins $pins_file --output $mapped} message]} {
    fault "$run: the dump could not be mapped: $message"
    continue
  }
  puts $message

  # the window in the dump's own time steps
  set stream [open $mapped]
  set header [read $stream 200]
  close $stream
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit]} {
    fault "$run: no time scale in $mapped"
    continue
  }
  set steps_per_ns [expr {1e-9 / ($step * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit])}]
  read_vcd -scope design -begin_time [expr {round($begin * $steps_per_ns)}] -end_time [expr {round($end * $steps_per_ns)}] \
    $mapped

  # register outputs from the dump
  set annotated 0
  set missing {}
  foreach pin $sequential {
    if {[lindex [activity $pin] 2] eq "vcd"} {
      incr annotated
    } else {
      lappend missing [get_full_name $pin]
    }
  }
  set share [expr {[llength $sequential] ? 100.0 * $annotated / [llength $sequential] : 0.0}]
  puts [format "%s: %d of %d register outputs from the dump (%.1f%%)" $run $annotated [llength $sequential] $share]
  if {[llength $missing]} {
    puts "$run: not in the dump: [lrange $missing 0 4][expr {[llength $missing] > 5 ? " ..." : ""}]"
  }
  if {$share < $min_register_pct} {
    fault [format "%s: %.1f%% of register outputs from the dump, below %s%%" $run $share $min_register_pct]
  }

  # The clock ports take their toggles from the dump and each gate passes them
  # as its enable did, so a closed gate leaves its whole branch without
  # activity. An idle run must show exactly that.
  dict for {gate sinks} $gated {
    set source [lindex [activity [get_pins $gate/CLK]] 0]
    set output [lindex [activity [get_pins $gate/GCLK]] 0]
    set enable [activity [get_pins $gate/ENA]]
    set running 0
    foreach sink $sinks {
      if {[lindex [activity $sink] 0] > 0} {
        incr running
      }
    }
    set passed [expr {$source > 0 ? $output / $source : 0.0}]
    puts [format "%s: gate %s, enable high %.3f, passes %.3f of its clock, %d of %d clock pins toggle" $run $gate \
      [lindex $enable 1] $passed $running [llength $sinks]]
    if {$kind eq "idle" && ($output > 0 || $running > 0)} {
      fault "$run: gate $gate is open in the idle window ($running clock pins toggle)"
    }
    # a full-load window must lie where the gates stay open
    if {$kind eq "load" && $passed < 0.9} {
      fault [format "%s: gate %s passes %.3f of its clock in the full-load window" $run $gate $passed]
    }
  }

  # the link in electrical idle
  if {$kind eq "idle"} {
    foreach port [get_ports -quiet $::env(POWER_IDLE_LOW_PORTS)] {
      lassign [activity $port] density duty
      if {$density > 0 || $duty > 0} {
        fault "$run: [get_full_name $port] is not held low in the idle window"
      }
    }
  }

  set groups [group_power]

  # every cell's power by unit and group, and the tool's own groups beside it
  set scene [sta::cmd_scene]
  array unset unit_power
  foreach inst $logic_cells {
    set key "[dict get $cell_unit $inst] [dict get $cell_group $inst]"
    if {![info exists unit_power($key)]} {
      set unit_power($key) {0.0 0.0 0.0}
    }
    lassign [sta::instance_power [sta::db_inst_to_sta $inst] $scene] internal switching leakage
    lassign $unit_power($key) sum_internal sum_switching sum_leakage
    set unit_power($key) [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
      [expr {$sum_leakage + $leakage}]]
  }
  foreach key [lsort [array names unit_power]] {
    puts $breakdown_file [format "%s unit %s %.6f %.6f %.6f" $kind $key {*}[lmap watts $unit_power($key) {expr {$watts * 1e3}}]]
  }
  set tool [sta::design_power $scene]
  foreach {group first} {sequential 4 combinational 8 clock 12 pad 20} {
    puts $breakdown_file [format "%s tool %s %.6f %.6f %.6f" $kind $group \
      {*}[lmap watts [lrange $tool $first [expr {$first + 2}]] {expr {$watts * 1e3}}]]
  }
  set cells 0.0
  set leakage 0.0
  foreach group {Sequential Combinational Clock Pad} {
    set cells [expr {$cells + [lindex [dict get $groups $group] 3]}]
    set leakage [expr {$leakage + [lindex [dict get $groups $group] 2]}]
  }
  set macros [lindex [dict get $groups Macro] 3]
  puts [format "%s: standard cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f, leakage %.4f), macros %.4f mW" \
    $run [expr {$cells * 1e3}] [expr {[lindex [dict get $groups Sequential] 3] * 1e3}] \
    [expr {[lindex [dict get $groups Combinational] 3] * 1e3}] [expr {[lindex [dict get $groups Clock] 3] * 1e3}] \
    [expr {$leakage * 1e3}] [expr {$macros * 1e3}]]
  dict set results $kind [list $cells $leakage $macros $share]
}

close $breakdown_file

# A level that is summed into the block only reports its ratio, and fails on
# faults alone.
set limit $::env(POWER_LIMIT_PCT)
set judged $::env(POWER_JUDGE_LEVEL)
set result_file [open $power_dir/$corner.result w]
if {[dict exists $results idle] && [dict exists $results load]} {
  lassign [dict get $results idle] idle idle_leakage idle_macros idle_share
  lassign [dict get $results load] load load_leakage load_macros load_share
  set ratio [expr {$load > 0 ? 100.0 * $idle / $load : 100.0}]
  if {[llength $faults]} {
    set verdict FAIL
  } elseif {!$judged} {
    set verdict INFO
  } else {
    set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  }
  puts $result_file [format "%s %s %.4f %.4f %.4f %.4f %.4f %.4f %.2f %.1f %.1f %s %d %s %s %s" $design $corner \
    [expr {$idle * 1e3}] [expr {$idle_leakage * 1e3}] [expr {$load * 1e3}] [expr {$load_leakage * 1e3}] \
    [expr {$idle_macros * 1e3}] [expr {$load_macros * 1e3}] $ratio $idle_share $load_share $verdict \
    [llength $faults] $::env(POWER_SCOPE) $::env(POWER_STAGE) $::env(POWER_DB)]
  puts [format "POWER %s %s: idle %.4f mW, full load %.4f mW, ratio %.2f%%, %s: %s" $design $corner \
    [expr {$idle * 1e3}] [expr {$load * 1e3}] $ratio [expr {$judged ? "limit $limit%" : "not judged alone"}] $verdict]
} else {
  fault "an idle and a full-load run are both needed"
  set verdict FAIL
  puts $result_file "$design $corner FAIL"
}
close $result_file
if {[llength $faults]} {
  puts "POWER $design $corner: FAIL, [llength $faults] faults"
}
if {$verdict ni {PASS INFO}} {
  exit 1
}
