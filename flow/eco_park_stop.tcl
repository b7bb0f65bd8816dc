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

# A stop that the lane sees in the cycle of its release wins over the release:
# the lane stays out of IN_STEP and answers the release with its leave report.
# Every load of the release register's QN but the scan chain and release
# 1.2's inverter takes the gated complement, and the leave takes one more term:
#   release_n' = release_n | stopped
#   dsk_leave |= !rst & release & stopped
# stopped is the synchronizer's output, which holds QN as well.
set reset_copies [buffered_copies [register_pin {u_core_reset_sync.stage[1]} QN]]

# a load that only passes the register's state on to scan inputs, through
# hold buffers, is part of the scan chain and keeps the ungated net
proc scan_only {load} {
  if {[[$load getMTerm] getName] eq "SI"} {
    return 1
  }
  set name [[[$load getInst] getMaster] getName]
  if {![string match BUF* $name] && ![string match HB* $name]} {
    return 0
  }
  foreach output [[$load getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach next [[$output getNet] getITerms] {
      if {[$next isInputSignal] && ![scan_only $next]} {
        return 0
      }
    }
  }
  return 1
}

proc park_stop_edit {lane} {
  global reset_copies
  set release_pin [register_pin "dsk_release_q\[$lane\]" QN]
  set release_n [$release_pin getNet]
  set stopped_n [[lane_pin $lane {u_sync_stopped.stage[1]} QN] getNet]
  set release [[ord::get_db_block] findNet "eco_release_stop_${lane}_release"]
  if {$release eq "NULL"} {
    error "eco: lane $lane has no release net of release 1.2's ECO"
  }
  set leave_d [lane_pin $lane dsk_leave D]
  set leave_old [$leave_d getNet]
  set location [[$leave_d getInst] getLocation]
  set running [nearest_copy $reset_copies 1 $location]
  puts "eco: lane $lane takes the inverted reset from [$running getName]"

  set prefix "eco_park_stop_$lane"
  set stopped [gate INVx1_ASAP7_75t_L ${prefix}_stopped_inv $location [list A $stopped_n]]
  set gated_n [gate OR2x2_ASAP7_75t_L ${prefix}_release_gate [[$release_pin getInst] getLocation] \
    [list A $release_n B $stopped]]

  set moved 0
  foreach load [$release_n getITerms] {
    if {![$load isInputSignal] || [$load getInst] eq [$release_pin getInst]} {
      continue
    }
    set name [[$load getInst] getName]
    if {[scan_only $load] || $name eq "eco_release_stop_${lane}_release_inv"
        || $name eq "${prefix}_release_gate"} {
      continue
    }
    $load disconnect
    $load connect $gated_n
    incr moved
  }
  puts "eco: lane $lane moved $moved loads of [$release_n getName] to the gated release"

  set leave_new [gate AO31x2_ASAP7_75t_L ${prefix}_leave $location \
    [list A1 $release A2 $stopped A3 $running B $leave_old]]
  $leave_d disconnect
  $leave_d connect $leave_new
  return [list $release_n $stopped_n $release $running $leave_old $stopped $gated_n $leave_new]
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
  lappend touched {*}[park_stop_edit $lane]
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_added_cells "eco: a stop wins over a release" $before

# wires of the nets whose pins changed are routed again
foreach net [lsort -unique $touched] {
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
