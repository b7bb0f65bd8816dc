source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_edit.tcl]

set corners $::env(TREE_CORNERS)
set modes $::env(ECO_MODES)
set scenes [mode_scenes $corners $modes]
set ::clock_tree_built 1
set ::PORT_HOLD_LEAD $::env(ECO_PORT_HOLD_LEAD)
read_libraries $corners
read_db $::env(ECO_START)
read_timing_constraints $modes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_corner_slack $scenes

set block [ord::get_db_block]
set before [instance_names]
set logic_netlist $::env(ECO_LOGIC)
set lanes 16
set flop_master SDFHx1_ASAP7_75t_L

proc controller_pin {name pin} {
  return [register_pin "u_deskew_ctrl.$name" $pin]
}

# registers whose D changes
set edited {}
foreach kind {0 1} {
  lappend edited "reference_defined\[$kind\]"
}

# new registers, as synthesis of the patched RTL names them
set added {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend added "marker_gap\[$bit\]\$_SDFFE_PP0P_" "marker_gap_d\[$bit\]" "marker_gap_n\[$bit\]"
}
foreach kind {0 1} {
  lappend added "interval_long\[$kind\]\$_SDFF_PP0_" "interval_long_d\[$kind\]" "interval_long_n\[$kind\]"
}

proc report_register_slacks {label pins} {
  global scenes
  foreach pin $pins {
    set line [format "eco: %s %s" $label $pin]
    foreach scene $scenes {
      foreach side {max min} {
        set slack [pin_slack $pin $side $scene]
        append line [format " %s %s %s" $scene [dict get {max setup min hold} $side] \
          [expr {$slack eq "" ? "-" : [format %.1f $slack]}]]
      }
    }
    puts $line
  }
}

proc d_pin_name {name} {
  set iterm [controller_pin $name D]
  return "[[$iterm getInst] getName]/D"
}

report_register_slacks before [lmap name [concat $edited {window_open[0] window_open[1]}] {d_pin_name $name}]

# The new logic reads each released register through a buffer of its own
# beside the register. Its lane terms span the controller, and direct loads
# on the QN nets slowed the top's worst paths (window_open to skip, and
# marker_kind_q through the report terms, by up to 125 ps at SS).
set touched {}
set inputs [dict create]
proc tap {port pin} {
  global touched inputs
  set name "eco_late_join_[string map {[ _ ] {}} $port]_buffer"
  lappend touched [$pin getNet]
  dict set inputs $port [gate BUFx2_ASAP7_75t_L $name [[$pin getInst] getLocation] [list A [$pin getNet]]]
}
tap read_n [controller_pin read QN]
for {set lane 0} {$lane < $lanes} {incr lane} {
  tap "in_step_n\[$lane\]" [controller_pin "in_step\[$lane\]" QN]
  foreach {port register} {marker_n marker_q marker_kind_n marker_kind_q leave_n leave_q} {
    tap "$port\[$lane\]" [register_pin "$register\[$lane\]" QN]
  }
}
foreach bit {0 1} {
  tap "arm_history_n\[$bit\]" [register_pin "arm_history\[$bit\]" QN]
}
set centre [[[controller_pin read QN] getInst] getLocation]
# the synchronizer's name also starts that of its tie cell
set reset_copies [buffered_copies [[$block findInst {u_core_reset_sync.stage\[1\]$_DFF_PN1_}] findITerm QN]]
dict set inputs rst_n [nearest_copy $reset_copies 1 $centre]
puts "eco: the new logic takes the inverted reset from [[dict get $inputs rst_n] getName]"

foreach kind {0 1} {
  dict set inputs "reference_defined_d\[$kind\]" [[controller_pin "reference_defined\[$kind\]" D] getNet]
}

# window_open starts the top's worst path (to skip, +16.9 ps at SS), so the
# logic reads a copy of it, a new flip-flop on the same D
set copies {}
foreach kind {0 1} {
  set register [[controller_pin "window_open\[$kind\]" D] getInst]
  set state [eco_net "eco_late_join_window_open_copy_${kind}_qn"]
  dict set inputs "window_open_n\[$kind\]" $state
  lappend copies $register [[$register findITerm D] getNet] $state \
    [string map {[ \\[ ] \\]} "u_deskew_ctrl.window_open_copy\[$kind\]"]\$_SDFF_PP0_
}

# the new registers' QN nets exist ahead of the registers, for the logic to read
foreach {name d_port state_port} $added {
  dict set inputs $state_port [eco_net "eco_late_join_[string map {[ _ ] {} \$ {}} [lindex [split $name \$] 0]]_qn"]
}
dict for {port net} $inputs {
  lappend touched $net
}

# the placer moves the new cells only
remove_fillers
block_reserved_rows
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
lassign [stitch_netlist $logic_netlist eco_late_join $inputs] outputs cells

# edited registers take the new D
foreach kind {0 1} {
  set d [controller_pin "reference_defined\[$kind\]" D]
  $d disconnect
  $d connect [dict get $outputs "reference_defined_eco\[$kind\]"]
}
# The gate that gives an edited register its new D stands beside the
# register, since the released D arrives with as little as 88 ps of setup
# slack at SS. The other cells spread between the pins that they join.
set anchored [dict create]
foreach iterm [concat [lmap name $edited {controller_pin $name D}]] {
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      [$driver getInst] setLocation {*}[[$iterm getInst] getLocation]
      [$driver getInst] setPlacementStatus PLACED
      dict set anchored [$driver getInst] 1
    }
  }
}
set cells [lmap cell $cells {expr {[dict exists $anchored $cell] ? [continue] : $cell}}]
spread_cells $cells $centre 30

# Each new register stands beside the nearest controller register whose
# chain successor is on the same clock leaf, and follows it in the chain, so
# that neither link crosses leaves.
proc neighbour_register {location used} {
  global before
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_deskew_ctrl.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]
        || [dict exists $used [$inst getName]] || ![dict exists $before [$inst getName]]} {
      continue
    }
    set successor [scan_successor $inst]
    if {$successor eq "NULL"
        || [[[$successor getInst] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no controller register free to stand beside at $location"
  }
  return $best
}

set used [dict create]
set flops {}
foreach {name d_port state_port} $added {
  set d [dict get $outputs $d_port]
  set driver [lindex [lmap iterm [$d getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set neighbour [neighbour_register [$driver getLocation] $used]
  dict set used [$neighbour getName] 1
  set flop_name [string map {[ \\[ ] \\]} "u_deskew_ctrl.$name"]
  lassign [scan_flop $flop_master $flop_name $neighbour $d [dict get $inputs $state_port]] flop clock enable chain
  lappend flops $flop
  lappend touched $clock $enable $chain
  puts "eco: [$flop getName] follows [$neighbour getName] on [$clock getName]"
}
# a copy joins the chain after a neighbour of window_open, since a scan
# input on window_open's own output net would load the worst path
foreach {register d state name} $copies {
  dict set used [$register getName] 1
}
foreach {register d state name} $copies {
  set neighbour [neighbour_register [$register getLocation] $used]
  dict set used [$neighbour getName] 1
  lassign [scan_flop $flop_master $name $neighbour $d $state] flop clock enable chain
  lappend flops $flop
  lappend touched $clock $enable $chain $d
  puts "eco: [$flop getName] copies [$register getName], after [$neighbour getName] on [$clock getName]"
}
spread_cells $cells $centre 10

global_connect
detailed_placement

# The lane terms span the controller, about 170 um, and the cells of the
# module drive those wires too weakly. Repair sizes and buffers the new cells
# and nets alone: every released cell and net is held untouched meanwhile.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set new_nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set new_nets [$iterm getNet] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets $net]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_added_cells "eco: the late join at the top" $before
set kinds [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr kinds [[$inst getMaster] getName]
  }
}
dict for {master count} $kinds {
  puts "eco: added $count $master"
}

# wires of the nets whose pins changed are routed again
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] released nets routed again"
global_route -end_incremental
detailed_route -output_drc $place_dir/$::env(ECO_STAGE).drc.rpt -verbose 0

unblock_reserved_rows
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
report_corner_slack $scenes

# The new wires beside the controller's window logic add capacitance to its
# worst paths (window_open to skip). On the worst path, one cell at a time,
# the one with the longest delay takes the faster flavor of its footprint,
# which changes neither placement nor routing, until the top's worst setup
# slack is back at the release's own.
proc faster_flavor {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set name "[string range $master 0 end-[string length $from]]$to"
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}

set swaps 0
while {$swaps < 40} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -slack_max $::env(ECO_SETUP_TARGET)] 0]
  if {$path eq ""} {
    break
  }
  set best ""
  set best_delay 0
  set last_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && $last_arrival ne "" && [get_property $pin direction] eq "output"} {
      set inst [$block findInst [get_full_name $cell]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] && [faster_flavor $master] ne ""
          && $arrival - $last_arrival > $best_delay} {
        set best $inst
        set best_delay [expr {$arrival - $last_arrival}]
      }
    }
    set last_arrival $arrival
  }
  if {$best eq ""} {
    break
  }
  set master [[$best getMaster] getName]
  $best swapMaster [[ord::get_db] findMaster [faster_flavor $master]]
  puts "eco: [$best getName] $master to [[$best getMaster] getName]"
  incr swaps
}
puts "eco: $swaps cells took a faster flavor"
save_stage $::env(ECO_STAGE)
report_clock_trees $corners
report_corner_slack $scenes
report_cell_mix
report_stage_timing $::env(ECO_STAGE)

# hold cells against the cell area
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getName] eq $::env(TAP_CELL_NAME)} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match HB* [$master getName]]} {
    set hold_area [expr {$hold_area + [master_area $master]}]
  }
}
puts [format "eco: hold cells %.1f of %.1f um2, %.2f%%" $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]

# The edit needs repair only where it costs a register a margin: the stage
# stops there, and the rest of the top keeps its released cells.
set pins [lmap name $edited {d_pin_name $name}]
foreach flop $flops {
  lappend pins "[$flop getName]/D"
}
report_register_slacks after $pins
set links {}
foreach flop $flops {
  set successor [scan_successor $flop]
  lappend links "[[$successor getInst] getName]/SI" "[$flop getName]/SI"
}
report_register_slacks "scan link" $links

set misses 0
foreach pin [concat $pins $links] {
  foreach scene $scenes {
    foreach {side margin} [list max $::env(ECO_SETUP_MARGIN) min $::env(ECO_HOLD_MARGIN)] {
      set slack [pin_slack $pin $side $scene]
      if {$slack ne "" && $slack < $margin} {
        puts [format "eco: %s %s %s slack %.1f ps misses %s ps" $pin $scene [dict get {max setup min hold} $side] \
          $slack $margin]
        incr misses
      }
    }
  }
}
if {$misses} {
  error "eco: $misses checks of the new and edited registers miss their margins"
}
