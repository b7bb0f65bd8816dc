source [file join [file dirname [info script]] report_common.tcl]

set db $::env(REPORT_DB)
need_release slvt_cells $db
need slvt_cells $db
read_libraries
if {[file extension $db] eq ".def"} {
  read_def $db
} else {
  read_db $db
}

set cells 0
set slvt 0
set area 0.0
set slvt_area 0.0
foreach inst [standard_cells] {
  incr cells
  set area [expr {$area + [cell_area $inst]}]
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + [cell_area $inst]}]
  }
}
if {!$cells} {
  result slvt_cells 0 "no standard cell in $db"
  finish
}
set limit [dict get $limits slvt_cells]
set share [expr {100.0 * $slvt / $cells}]
result slvt_cells [expr {$share <= $limit}] [format "%.1f%% (%d of %d cells, %.1f%% of cell area), limit %s%%" \
  $share $slvt $cells [expr {100 * $slvt_area / $area}] $limit]

# the floorplan stage logs the utilization that it sized the core for
if {[dict exists $limits start_utilization]} {
  set log $::env(FLOORPLAN_LOG)
  need start_utilization $log
  puts "floorplan log: $log"
  set handle [open $log]
  set text [read $handle]
  close $handle
  set target [dict get $limits start_utilization]
  set tolerance [dict get $limits utilization_tolerance]
  if {[regexp {starting utilization ([0-9.]+)%} $text -> utilization]} {
    result start_utilization [expr {abs($utilization - $target) <= $tolerance}] \
      "$utilization%, target $target% +- $tolerance"
  } else {
    result start_utilization 0 "no starting utilization in $log"
  }
}

finish
