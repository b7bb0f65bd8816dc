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
