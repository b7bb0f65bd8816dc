set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# libraries
# lvt comes first and sets the units and the base flavor; rvt serves only the
# kit cells that the wrappers instantiate and the port driver of the
# constraints, and the macros come last
read_liberty {*}$env(SYNTH_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) { lappend blackboxes -blackbox $module }
read_rtl -top $top {*}$blackboxes {*}$env(SYNTH_FILES)

# constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# kit cells of the wrappers
set kit_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_R" *]
set_dont_touch $kit_cells

# layout
# port budgets count from the mean clock arrival at the registers, so the tree
# that the estimate would charge to every port path is left out
set_layout_estimate -figures {latency 0}

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 4 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v
