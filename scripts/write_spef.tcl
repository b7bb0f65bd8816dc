source [file join [file dirname [info script]] .. flow common.tcl]

set final_dir $::env(FINAL_DIR)
read_libraries
read_db $final_dir/$design.odb
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# ASAP7 ships one set of extraction rules, so every corner gets the same file
foreach corner {SS TT FF} {
  write_spef $final_dir/${design}_$corner.spef
}
