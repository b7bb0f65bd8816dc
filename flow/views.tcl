source [file join [file dirname [info script]] common.tcl]

# the routed level with its tree, extracted
set ::clock_tree_built 1
read_libraries
read_db $::env(FINAL_DIR)/$design.odb
read_timing_constraints
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

set views $::env(LEVEL_VIEWS)
file mkdir $views
set name [dict get {SS slow TT typical FF fast} $::env(CORNER)]
write_timing_model -library_name ${design}_$name $views/${design}_$name.lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
