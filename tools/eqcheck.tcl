lassign $argv synth_dir top clocks libs threads

# eqcheck refuses links and inputs in its working folder, so it runs in the
# real parent of the synthesis folder and reads the inputs one folder below
set synth_dir [file normalize $synth_dir]
set work [file dirname $synth_dir]
set inputs [file tail $synth_dir]
file mkdir $work/eqcheck

proc quoted {items} {
  format {[%s]} [join [lmap item $items { format '%s' $item }] {, }]
}

set job [open $work/eqcheck/job.yaml w]
puts $job "input_paths:"
puts $job "  - [quoted [list $inputs/reference.v $inputs/reference.v.boxes]]"
puts $job "  - [quoted [list $inputs/$top.v $inputs/reference.v.boxes]]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted [lmap lib $libs { file normalize $lib }]]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: [quoted $inputs/stages]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'eqcheck/report.json'"
puts $job "log_file: 'eqcheck/eqcheck.log'"
close $job

cd $work
set eqcheck [expr {[info exists env(EQ)] ? $env(EQ) : "eqcheck"}]
set status [catch {exec {*}$eqcheck --config eqcheck/job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  puts stderr "eqcheck ended with $code"
  exit [expr {[string is integer -strict $code] ? $code : 1}]
}
