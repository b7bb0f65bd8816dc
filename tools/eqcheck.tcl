lassign $argv input_dir top clocks libs threads stages job_dir
if {$stages eq ""} {
  set stages $input_dir/stages
}
if {$job_dir eq ""} {
  set job_dir eqcheck
}

# eqcheck refuses links and inputs in its working folder, so it runs in the
# real parent of the input folder and reads the inputs one folder below
set input_dir [file normalize $input_dir]
set work [file dirname $input_dir]
set inputs [file tail $input_dir]
set stages [file normalize $stages]
if {[string first $work/ $stages] != 0} {
  puts stderr "eqcheck.tcl: the stages folder $stages lies outside $work"
  exit 4
}
set stages [string range $stages [string length $work/] end]
file mkdir $work/$job_dir

proc quoted {items} {
  format {[%s]} [join [lmap item $items { format '%s' $item }] {, }]
}

set job [open $work/$job_dir/job.yaml w]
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
puts $job "hints: [quoted $stages]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: '$job_dir/report.json'"
puts $job "log_file: '$job_dir/eqcheck.log'"
close $job

cd $work
set eqcheck [expr {[info exists env(EQ)] ? $env(EQ) : "eqcheck"}]
set status [catch {exec {*}$eqcheck --config $job_dir/job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  puts stderr "eqcheck ended with $code"
  exit [expr {[string is integer -strict $code] ? $code : 1}]
}
