source [file join [file dirname [info script]] report_common.tcl]

set mode $::env(SIGNOFF_MODE)
load_flat "flat $mode $corner"

# every path, then the pipe inputs through the port band to the partitions'
# capture registers on their own
foreach {group from} [list "" {} " pipe" [list -from [get_ports pipe_rx_*]]] {
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths {*}$from -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      result "flat$group $check $mode $corner" 0 "no timed path"
      continue
    }
    set slack [get_property $path slack]
    result "flat$group $check $mode $corner" [expr {$slack >= 0}] [format "worst %.1f ps, %s to %s" $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

finish
