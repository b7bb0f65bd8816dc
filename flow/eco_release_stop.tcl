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

# A release that reaches a lane's read side outside PARKED sends the lane's
# leave report, so the register that holds it takes one more term:
#   dsk_leave |= !rst & release & state != PARKED
# PARKED is state 3'b010, and the flip-flops have QN only. The term takes the
# inverted reset from the buffered copy of the reset synchronizer's output
# that is driven nearest to the lane's register.
set reset_copies [buffered_copies [register_pin {u_core_reset_sync.stage[1]} QN]]

proc release_stop_edit {lane} {
  global reset_copies
  set state0_n [[lane_pin $lane {state[0]} QN] getNet]
  set state1_n [[lane_pin $lane {state[1]} QN] getNet]
  set state2_n [[lane_pin $lane {state[2]} QN] getNet]
  set release_n [[register_pin "dsk_release_q\[$lane\]" QN] getNet]
  set leave_d [lane_pin $lane dsk_leave D]
  set leave_old [$leave_d getNet]
  set location [[$leave_d getInst] getLocation]
  set running [nearest_copy $reset_copies 1 $location]
  puts "eco: lane $lane takes the inverted reset from [$running getName]"

  set prefix "eco_release_stop_$lane"
  set state1 [eco_net ${prefix}_state1]
  set not_parked [eco_net ${prefix}_not_parked]
  set release [eco_net ${prefix}_release]
  set leave_new [eco_net ${prefix}_leave_d]

  set cell [eco_cell INVx1_ASAP7_75t_L ${prefix}_state_inv $location]
  connect $cell A $state1_n
  connect $cell Y $state1

  # !state[2] & state[1] & !state[0], inverted
  set cell [eco_cell NAND3x1_ASAP7_75t_L ${prefix}_nand $location]
  connect $cell A $state2_n
  connect $cell B $state1
  connect $cell C $state0_n
  connect $cell Y $not_parked

  set cell [eco_cell INVx1_ASAP7_75t_L ${prefix}_release_inv $location]
  connect $cell A $release_n
  connect $cell Y $release

  set cell [eco_cell AO31x2_ASAP7_75t_L ${prefix}_leave $location]
  connect $cell A1 $release
  connect $cell A2 $running
  connect $cell A3 $not_parked
  connect $cell B $leave_old
  connect $cell Y $leave_new

  $leave_d disconnect
  $leave_d connect $leave_new
  return [list $state0_n $state1_n $state2_n $release_n $running $leave_old]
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
  lappend touched {*}[release_stop_edit $lane]
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_added_cells "eco: leave on a stale release" $before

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

# The edit needs repair only where it costs its register a margin: the stage
# stops there, and the rest of the partition keeps its released cells.
set misses 0
foreach lane {0 1 2 3} {
  set pin [lane_pin $lane dsk_leave D]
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
if {$misses} {
  error "eco: $misses checks of the edited registers miss their margins"
}
