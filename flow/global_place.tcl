source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_swap

# target density a little above what the cells need in the rows that
# take logic
set block [ord::get_db_block]
set reserved [reserved_rows]
set free_area 0.0
foreach row [$block getRows] {
  if {$row ni $reserved} {
    set free_area [expr {$free_area + [um [[$row getBBox] dx]] * [um [[$row getBBox] dy]]}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$inst isFixed]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set density [expr {$cell_area / $free_area + $::env(PLACE_DENSITY_ADDON)}]
puts "global_place: cells [format %.1f $cell_area] um2 on [format %.1f $free_area] um2, target density [format %.3f $density]"

global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_stage_timing 6_global_place
report_routability $place_dir/6_global_place.congestion.rpt

save_stage 6_global_place
