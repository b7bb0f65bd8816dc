source [file join [file dirname [info script]] common.tcl]

set corners $::env(TREE_CORNERS)
set modes $::env(ECO_MODES)
set scenes [mode_scenes $corners $modes]
set ::clock_tree_built 1
load_stage 10_route $corners $modes
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_corner_slack $scenes

# Hold buffers sized on global routes can end on a longer wire after the
# detailed route; the last misses are mended on the extracted routes.
remove_fillers
block_reserved_rows
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set before [instance_names]
file delete -force $place_dir/11_eco.drc.rpt
repair_on_routes $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $place_dir/11_eco.drc.rpt
report_added_cells "eco: routed repair" $before

unblock_reserved_rows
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
