source [file join [file dirname [info script]] common.tcl]

load_stage 8_detail_place
estimate_parasitics -placement

set views $::env(VIEWS_DIR)
file mkdir $views
set name [dict get {SS slow TT typical FF fast} $::env(CORNER)]
write_timing_model -library_name ${design}_$name $views/${design}_$name.lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
