source [file join [file dirname [info script]] common.tcl]

# The constraints pick the register that each port budget counts from by its
# clock arrival. They are read here as the reports read them at SS, before
# the parasitics, so that the file names the same register as those do.
set ::clock_tree_built 1
read_libraries
read_db $::env(FINAL_DIR)/$design.odb
read_timing_constraints
write_sdc $::env(HANDOFF_SDC)
