source [file join [file dirname [info script]] .. flow common.tcl]

# the routed partition in shift, with the parasitics of the final stage
set ::clock_tree_built 1
read_libraries
read_db $::env(FINAL_DIR)/$design.odb
set ::SIGNOFF_MODE shift
set ::SDC_USE signoff
read_timing_constraints
read_spef $::env(FINAL_DIR)/$design.spef

report_worst_slack -min
report_worst_slack -max
write_sdf -digits 4 $::env(SDF_FILE)
