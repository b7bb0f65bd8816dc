source [file join [file dirname [info script]] report_common.tcl]

set mode $::env(SIGNOFF_MODE)
load_flat "flat $mode $corner"

foreach {side check} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    result "flat $check $mode $corner" 0 "no timed path"
    continue
  }
  set slack [get_property $path slack]
  result "flat $check $mode $corner" [expr {$slack >= 0}] [format "worst %.1f ps, %s to %s" $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

finish
