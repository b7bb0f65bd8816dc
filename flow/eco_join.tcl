source [file join [file dirname [info script]] common.tcl]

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

# Each lane's read side keeps JOIN pending into DRAIN and starts the join on
# the first word that DRAIN consumes. Both registers keep their old input as
# one term of an OR, and the new term is true only in DRAIN:
#   join_start   |= drain & join_pending & d1_valid.D
#   join_pending |= drain & join_pending & d1_fold.D & !d1_valid.D
# d1_valid.D is the consumed word with the reset taken out, and d1_fold.D is
# the inverted reset while the lane is in DRAIN. The flip-flops have QN only.
proc lane_pin {lane register pin} {
  # the database keeps the brackets of a flattened name escaped
  set name [string map {[ \\[ ] \\]} "g_lane\[$lane\].u_read.$register"]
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

proc eco_cell {master name location} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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

# new cells start beside the join_start register, and the placer finds them a free site
proc join_drain_edit {lane} {
  set state0 [[lane_pin $lane {state[0]} QN] getNet]
  set state1 [[lane_pin $lane {state[1]} QN] getNet]
  set state2 [[lane_pin $lane {state[2]} QN] getNet]
  set pending [[lane_pin $lane join_pending QN] getNet]
  set consumed [[lane_pin $lane d1_valid D] getNet]
  set folding [[lane_pin $lane d1_fold D] getNet]
  set start_d [lane_pin $lane join_start D]
  set pending_d [lane_pin $lane join_pending D]
  set start_old [$start_d getNet]
  set pending_old [$pending_d getNet]
  set location [[$start_d getInst] getLocation]

  set prefix "eco_join_$lane"
  set pending_drain [eco_net ${prefix}_pending_drain]
  set drain_pending [eco_net ${prefix}_drain_pending]
  set not_consumed [eco_net ${prefix}_not_consumed]
  set start_new [eco_net ${prefix}_start_d]
  set pending_new [eco_net ${prefix}_pending_d]

  # state[2] & join_pending, from the inverted outputs
  set cell [eco_cell NOR2x1_ASAP7_75t_L ${prefix}_nor $location]
  connect $cell A $state2
  connect $cell B $pending
  connect $cell Y $pending_drain

  # and state[1:0] == 0, so the state is DRAIN
  set cell [eco_cell AND3x1_ASAP7_75t_L ${prefix}_and $location]
  connect $cell A $pending_drain
  connect $cell B $state1
  connect $cell C $state0
  connect $cell Y $drain_pending

  set cell [eco_cell AO21x1_ASAP7_75t_L ${prefix}_start $location]
  connect $cell A1 $drain_pending
  connect $cell A2 $consumed
  connect $cell B $start_old
  connect $cell Y $start_new

  set cell [eco_cell INVx1_ASAP7_75t_L ${prefix}_inv $location]
  connect $cell A $consumed
  connect $cell Y $not_consumed

  set cell [eco_cell AO31x2_ASAP7_75t_L ${prefix}_pending $location]
  connect $cell A1 $drain_pending
  connect $cell A2 $folding
  connect $cell A3 $not_consumed
  connect $cell B $pending_old
  connect $cell Y $pending_new

  $start_d disconnect
  $start_d connect $start_new
  $pending_d disconnect
  $pending_d connect $pending_new
  return [list $state0 $state1 $state2 $pending $consumed $folding $start_old $pending_old]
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
  lappend touched {*}[join_drain_edit $lane]
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_added_cells "eco: join in DRAIN" $before

# wires of the nets whose pins changed are routed again
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $place_dir/11_eco.drc.rpt -verbose 0

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage 11_eco

set violations 0
if {[file exists $place_dir/11_eco.drc.rpt]} {
  set report [open $place_dir/11_eco.drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "eco: $violations router violations"
extract_parasitics -for_timing
report_clock_trees $corners
report_corner_slack $scenes
report_cell_mix
report_stage_timing 11_eco

# The edit needs repair only where it costs its registers a margin: the
# stage stops there, and the rest of the partition keeps its released cells.
set misses 0
foreach lane {0 1 2 3} {
  foreach register {join_start join_pending} {
    set pin [lane_pin $lane $register D]
    set name "[[$pin getInst] getName]/D"
    foreach {side margin} [list max $::env(ECO_SETUP_MARGIN) min $::env(ECO_HOLD_MARGIN)] {
      set path [lindex [find_timing_paths -to [get_pins $name] -path_delay $side] 0]
      set slack [get_property $path slack]
      puts [format "eco: %s %s slack %.1f ps" $name [dict get {max setup min hold} $side] $slack]
      if {$slack < $margin} {
        incr misses
      }
    }
  }
}
if {$misses} {
  error "eco: $misses checks of the edited registers miss their margins"
}
