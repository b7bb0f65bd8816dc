source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_edit.tcl]

set corners $::env(TREE_CORNERS)
set modes $::env(ECO_MODES)
set scenes [mode_scenes $corners $modes]
set ::clock_tree_built 1
read_libraries $corners
read_db $::env(ECO_START)
read_timing_constraints $modes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_corner_slack $scenes

set block [ord::get_db_block]
set before [instance_names]

# A synthesized netlist of new logic, stitched in beside a location, its
# cells named after the module's own instances. Its input ports take the nets
# of the dict inputs (port bit to net), and each output port gets a new net,
# returned as a dict.
proc stitch_module {file prefix location inputs} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[regexp {\massign\M} $text]} {
    error "eco: $file has assign statements, which the stitch does not take"
  }
  set outputs {}
  foreach {-> range name} [regexp -all -inline {output\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $text] {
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
  foreach {-> master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
    set cell [eco_cell $master "${prefix}_[string map {[ _ ] {} . _} [string trim $name {\\_}]]" $location]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      set net [string trim $net]
      if {![dict exists $nets $net]} {
        if {![regexp {^_\d+_$} $net]} {
          error "eco: $file connects [$cell getName]/$pin to $net, which is neither a given port nor an inner net"
        }
        dict set nets $net [eco_net "${prefix}_[string trim $net _]"]
      }
      connect $cell $pin [dict get $nets $net]
    }
    lappend cells $cell
  }
  foreach port [dict keys $inputs] {
    set pattern "\\(\\s*[string map {[ \\[ ] \\]} $port]\\s*\\)"
    if {![regexp $pattern $text]} {
      error "eco: $file reads no port $port"
    }
  }
  puts "eco: [llength $cells] cells from $file as $prefix"
  return [list $result $cells]
}

# New cells start at the mean place of the cells that they connect to, new
# ones included after the first round, and the placer legalizes them there.
# A cell that drives an edited pin stands beside that pin's cell, because
# the edits lie on paths with little slack.
proc place_at_centroids {cells anchors rounds} {
  set new [dict create]
  foreach cell $cells {
    dict set new [$cell getName] 1
  }
  dict for {cell location} $anchors {
    $cell setLocation {*}$location
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach cell $cells {
      if {[dict exists $anchors $cell]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $cell || ($round == 0 && [dict exists $new [$inst getName]])} {
            continue
          }
          lassign [$inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count} {
        $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      }
    }
  }
}

# the net that a buffer chain into a pin starts from, and the input of the
# chain's first buffer on it (the pin itself where no buffer drives it)
proc chain_start {iterm} {
  set load $iterm
  while 1 {
    set driver [[$load getNet] getFirstOutput]
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return $load
    }
    set load [[$driver getInst] findITerm A]
  }
}

# The read side of a lane that dropped words while it sought or was parked
# leaves its park and restarts its search at the write pointer. The logic is
# eco/release_1.3/late_join_read.v, synthesized; its one register, stale, is a
# new scan flip-flop ahead of state[0] on the chain and on its clock.
set reset_copies [buffered_copies [register_pin {u_core_reset_sync.stage[1]} QN]]
set new_cells {}
set new_registers {}
set anchors [dict create]

proc qn {lane register} {
  return [[lane_pin $lane $register QN] getNet]
}

proc late_join_edit {lane} {
  global reset_copies new_cells new_registers anchors
  set state0 [[lane_pin $lane {state[0]} D] getInst]
  set location [$state0 getLocation]
  set prefix "eco_late_join_$lane"

  set name "[string map {[ \\[ ] \\]} g_lane\[$lane\].u_read.stale]\$_SDFFE_PP0P_"
  set stale [eco_cell SDFHx1_ASAP7_75t_L $name $location]
  lappend new_registers $stale
  set stale_n [eco_net "${prefix}_stale_n"]
  connect $stale QN $stale_n
  connect $stale CLK [[$state0 findITerm CLK] getNet]
  connect $stale SE [[$state0 findITerm SE] getNet]
  set chain [$state0 findITerm SI]
  set chain_net [$chain getNet]
  $chain disconnect
  $chain connect $stale_n
  connect $stale SI $chain_net

  set inputs [dict create stale_n $stale_n \
    stopped_n [qn $lane {u_sync_stopped.stage[1]}] \
    overflow_n [qn $lane {u_sync_overflow.stage[1]}] \
    request_n [qn $lane {u_sync_request.stage[1]}] \
    lane_enable_n [[register_pin "u_regs.lane_enable\[$lane\]" QN] getNet] \
    running [nearest_copy $reset_copies 1 $location] \
    d1_valid_n [qn $lane d1_valid] \
    d1_seek_n [qn $lane d1_seek] \
    marker_n [qn $lane {d1_entry[40]}] \
    d1_valid_d [[lane_pin $lane d1_valid D] getNet] \
    leave_d [[lane_pin $lane dsk_leave D] getNet]]
  set release [[ord::get_db_block] findNet "eco_release_stop_${lane}_release"]
  if {$release eq "NULL"} {
    error "eco: lane $lane has no release net of release 1.2's ECO"
  }
  dict set inputs release_lane $release
  foreach bit {0 1 2} {
    dict set inputs "state_n\[$bit\]" [qn $lane "state\[$bit\]"]
    dict set inputs "state_d\[$bit\]" [[lane_pin $lane "state\[$bit\]" D] getNet]
    dict set inputs "settle_n\[$bit\]" [qn $lane "ack_settle\[$bit\]"]
  }
  foreach bit {0 1} {
    dict set inputs "handshake_n\[$bit\]" [qn $lane "hs_state\[$bit\]"]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set inputs "drop_last_n\[$bit\]" [qn $lane "drop_last\[$bit\]"]
    dict set inputs "drop_seen_n\[$bit\]" [qn $lane "drop_seen\[$bit\]"]
  }
  for {set bit 0} {$bit < 7} {incr bit} {
    dict set inputs "wptr_n\[$bit\]" [qn $lane "wptr\[$bit\]"]
    dict set inputs "rptr_d\[$bit\]" [[lane_pin $lane "rptr\[$bit\]" D] getNet]
  }

  # the memory's read address takes the pointer before its hold buffers
  set ram [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} "g_lane\[$lane\].u_ram.u_macro"]]
  if {$ram eq "NULL"} {
    error "eco: lane $lane has no lane memory"
  }
  set address_loads {}
  for {set bit 0} {$bit < 6} {incr bit} {
    set load [chain_start [$ram findITerm "raddr_in\[$bit\]"]]
    dict set inputs "raddr\[$bit\]" [$load getNet]
    lappend address_loads $load
  }

  lassign [stitch_module $::env(ECO_LOGIC) $prefix $location $inputs] outputs cells
  lappend new_cells {*}$cells

  # the address selects stand on the partition's worst setup path, so they
  # take the fast flavor of their cell
  foreach cell $cells {
    if {[string match *_g_address_*_u_select [$cell getName]]} {
      $cell swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
    }
  }
  set touched [list $stale_n $chain_net [[$state0 findITerm CLK] getNet] [[$state0 findITerm SE] getNet]]
  set moves [list [lane_pin $lane d1_valid D] d1_valid_d_new [lane_pin $lane dsk_leave D] leave_d_new]
  foreach bit {0 1 2} {
    lappend moves [lane_pin $lane "state\[$bit\]" D] "state_d_new\[$bit\]"
  }
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend moves [lane_pin $lane "rptr\[$bit\]" D] "rptr_d_new\[$bit\]"
  }
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend moves [lindex $address_loads $bit] "raddr_new\[$bit\]"
  }
  foreach {pin output} $moves {
    lappend touched [$pin getNet]
    $pin disconnect
    set net [dict get $outputs $output]
    $pin connect $net
    dict set anchors [[$net getFirstOutput] getInst] [[$pin getInst] getLocation]
  }
  connect $stale D [dict get $outputs stale_d]
  dict for {port net} $inputs {
    lappend touched $net
  }
  dict for {port net} $outputs {
    lappend touched $net
  }
  return $touched
}

# the placer moves the new cells only
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
set touched {}
foreach lane {0 1 2 3} {
  lappend touched {*}[late_join_edit $lane]
}
place_at_centroids [concat $new_cells $new_registers] $anchors 6
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_added_cells "eco: a lane that dropped words out of step restarts its search" $before

# wires of the nets whose pins changed are routed again
set touched [lsort -unique $touched]
puts "eco: [llength $touched] nets routed again"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $place_dir/$::env(ECO_STAGE).drc.rpt -verbose 0

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage $::env(ECO_STAGE)

# the constraints hold the scan enables of the flip-flops that they found,
# so the new ones get the same case analysis
foreach mode $modes {
  set_mode $mode
  set_case_analysis [expr {$mode eq "shift"}] [get_pins [lmap cell $new_registers { format %s/SE [$cell getName] }]]
}
set_mode [lindex $modes 0]

set violations 0
if {[file exists $place_dir/$::env(ECO_STAGE).drc.rpt]} {
  set report [open $place_dir/$::env(ECO_STAGE).drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "eco: $violations router violations"
extract_parasitics -for_timing
report_clock_trees $corners
report_corner_slack $scenes
report_cell_mix
report_stage_timing $::env(ECO_STAGE)

# The edit needs repair only where it costs an edited register or memory pin
# its margin: the stage stops there, and the rest keeps its released cells.
set misses 0
foreach lane {0 1 2 3} {
  set names [list "[[[lane_pin $lane {stale} D] getInst] getName]/D" "[[[lane_pin $lane {stale} D] getInst] getName]/SI"]
  foreach register {d1_valid dsk_leave state[0] state[1] state[2] rptr[0] rptr[1] rptr[2] rptr[3] rptr[4] rptr[5] rptr[6]} {
    lappend names "[[[lane_pin $lane $register D] getInst] getName]/D"
  }
  lappend names "[[[lane_pin $lane {state[0]} D] getInst] getName]/SI"
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend names "[string map {[ \\[ ] \\]} g_lane\[$lane\].u_ram.u_macro]/raddr_in\[$bit\]"
  }
  foreach name $names {
    foreach {side margin} [list max $::env(ECO_SETUP_MARGIN) min $::env(ECO_HOLD_MARGIN)] {
      set path [lindex [find_timing_paths -to [get_pins $name] -path_delay $side] 0]
      if {$path eq ""} {
        puts "eco: $name has no timed path ([dict get {max setup min hold} $side])"
        incr misses
        continue
      }
      set slack [get_property $path slack]
      puts [format "eco: %s %s slack %.1f ps" $name [dict get {max setup min hold} $side] $slack]
      if {$slack < $margin} {
        incr misses
      }
    }
  }
}
if {$misses} {
  error "eco: $misses checks of the edited registers and memory pins miss their margins"
}
