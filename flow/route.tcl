source [file join [file dirname [info script]] common.tcl]

set corners $::env(TREE_CORNERS)
set modes $::env(REPAIR_MODES)
set scenes [mode_scenes $corners $modes]
set ::clock_tree_built 1
load_stage 9_cts $corners $modes

# global route; an overflow stops the stage here
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $place_dir/10_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $scenes

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set before [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
report_added_cells "route: hold repair" $before
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
global_route -end_incremental
estimate_parasitics -global_routing
set slack [report_corner_slack $scenes]

# Hold cells in the memories' pin channels sent a few nets nearby around
# them (at the top, an 8 um net of the deskew loop took a 100 um detour and
# missed setup by 64 ps): repair setup once more on the new routes.
if {[dict get $slack $::env(ROUTE_SETUP_CORNER) setup] < $::env(SETUP_MARGIN)} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_clock_trees $corners
set slack [report_corner_slack $scenes]
report_cell_mix

# Judge here, before the long detailed route: a design that misses setup by
# more than the limit keeps its global routes for a look and stops.
set worst [dict get $slack $::env(ROUTE_SETUP_CORNER) setup]
if {$worst < -$::env(ROUTE_SETUP_LIMIT)} {
  save_stage 10_global_route
  error "route: setup at $::env(ROUTE_SETUP_CORNER) misses by [expr {-$worst}] ps at global route"
}

# antennas: the rules come from the technology LEF, and ASAP7's has none
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
}

file delete -force $place_dir/10_route.drc.rpt
detailed_route -output_drc $place_dir/10_route.drc.rpt -verbose 1

# Fill after routing takes plain fillers only: decap cells placed now can
# break spacing to the wires.
restore_channel_rows
unblock_reserved_rows
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# the checkpoint comes before extraction, which drops the router's patches
save_stage 10_route

set violations 0
if {[file exists $place_dir/10_route.drc.rpt]} {
  set report [open $place_dir/10_route.drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "route: $violations router violations"
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_clock_trees $corners
report_corner_slack $scenes
report_cell_mix
report_stage_timing 10_route
