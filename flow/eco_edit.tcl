# edits of a routed database, for the functional ECO stages

# a register's pin, by the name that synthesis gave the register
proc register_pin {name pin} {
  # the database keeps the brackets of a flattened name escaped
  set name [string map {[ \\[ ] \\]} $name]
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$_" [$inst getName]] == 0 || [$inst getName] eq $name} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "eco: [llength $matches] registers named $name"
  }
  set iterm [[lindex $matches 0] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name has no net on $pin"
  }
  return $iterm
}

proc lane_pin {lane register pin} {
  return [register_pin "g_lane\[$lane\].u_read.$register" $pin]
}

proc eco_cell {master name location} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: no cell $name of $master"
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

proc eco_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc connect {cell pin net} {
  [$cell findITerm $pin] connect $net
}

# Nets that carry a signal or its complement through buffers and inverters,
# from the net of a driver pin: a dict of net and polarity, 1 where the net
# carries the signal itself.
proc buffered_copies {iterm} {
  set copies [dict create [$iterm getNet] 1]
  set queue [list [$iterm getNet] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name] || [string match HB* $name]} {
        set next $polarity
      } elseif {[string match INV* $name]} {
        set next [expr {!$polarity}]
      } else {
        continue
      }
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $copies [$output getNet]]} {
          dict set copies [$output getNet] $next
          lappend queue [$output getNet] $next
        }
      }
    }
  }
  return $copies
}

# of the copies with the given polarity, the one driven nearest to a location
proc nearest_copy {copies polarity location} {
  set best ""
  set best_distance 0
  dict for {net sign} $copies {
    if {$sign != $polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no copy of polarity $polarity"
  }
  return $best
}

# a new gate beside a location, its inputs on the given nets, its output on a
# new net: gate MASTER NAME LOCATION {PIN NET ...} ?OUTPUT_PIN?
proc gate {master name location inputs {output Y}} {
  set cell [eco_cell $master $name $location]
  foreach {pin net} $inputs {
    connect $cell $pin $net
  }
  set net [eco_net ${name}_$output]
  connect $cell $output $net
  return $net
}

# A synthesized netlist of new logic, stitched into the block. Its input
# ports take the nets of the dict inputs (port bit to net). Every output port
# and inner wire gets a new net, and the output nets are returned as a dict.
# Cells are named PREFIX_gate_N and nets PREFIX_net_N or PREFIX_PORT_BIT.
proc stitch_netlist {file prefix inputs} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[regexp {\massign\M} $text]} {
    error "eco: $file has assign statements"
  }
  set outputs {}
  foreach {-> range name} [regexp -all -inline {\n\s*output\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $text] {
    if {$range eq ""} {
      lappend outputs $name
      continue
    }
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend outputs "$name\[$bit\]"
    }
  }
  set nets $inputs
  set result [dict create]
  foreach output $outputs {
    set net [eco_net "${prefix}_[string map {[ _ ] {}} $output]"]
    dict set nets $output $net
    dict set result $output $net
  }
  set cells {}
  foreach statement [split $text ";"] {
    if {![regexp {^\s*(\w+_ASAP7_\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master name pins]} {
      continue
    }
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] \
      "${prefix}_gate_[string trim $name _]"]
    if {$cell eq "NULL"} {
      error "eco: no cell $name of $master"
    }
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $pins] {
      if {![dict exists $nets $net]} {
        if {![regexp {^_\d+_$} $net]} {
          error "eco: $file connects $name/$pin to $net, which is neither a wire nor a given port"
        }
        dict set nets $net [eco_net "${prefix}_net_[string trim $net _]"]
      }
      connect $cell $pin [dict get $nets $net]
    }
    lappend cells $cell
  }
  puts "eco: [llength $cells] cells from $file"
  return [list $result $cells]
}

# Start locations for new cells, each at the mean of the pins that it shares
# nets with, the pins of placed cells held where they stand.
proc spread_cells {cells start rounds} {
  foreach cell $cells {
    set at($cell) $start
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach cell $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $cell} {
            continue
          }
          if {[info exists at($inst)]} {
            lassign $at($inst) x y
          } else {
            lassign [$inst getLocation] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        set at($cell) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
  foreach cell $cells {
    $cell setLocation {*}$at($cell)
    $cell setPlacementStatus PLACED
  }
}

# The scan input that a flip-flop's QN reaches, directly or through buffers
# (hold cells of the chain), or NULL where the chain leaves at a port.
proc scan_successor {flop} {
  set queue [list [[$flop findITerm QN] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[[$load getMTerm] getName] eq "SI"} {
        return $load
      }
      set name [[[$load getInst] getMaster] getName]
      if {[string match BUF* $name] || [string match HB* $name]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

# A new scan flip-flop after a neighbour in its chain, on the neighbour's
# clock and scan enable nets: it takes the net that reached the successor's
# scan input, and its QN net state feeds that input. Returns the cell and the
# released nets that it joins.
proc scan_flop {master name neighbour d state} {
  set successor [scan_successor $neighbour]
  if {$successor eq "NULL"} {
    error "eco: [$neighbour getName] has no scan successor"
  }
  set chain [$successor getNet]
  set cell [eco_cell $master $name [$neighbour getLocation]]
  set clock [[$neighbour findITerm CLK] getNet]
  set enable [[$neighbour findITerm SE] getNet]
  connect $cell CLK $clock
  connect $cell SE $enable
  connect $cell D $d
  $successor disconnect
  connect $cell SI $chain
  connect $cell QN $state
  $successor connect $state
  return [list $cell $clock $enable $chain]
}

# worst slack at a pin in one scene, setup (max) or hold (min)
proc pin_slack {pin side scene} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $scene]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
