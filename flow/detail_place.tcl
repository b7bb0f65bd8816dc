source [file join [file dirname [info script]] common.tcl]

load_stage 7_scan_stitch

# every port that switches meets a buffer beside its pin; repair may not
# take them out again
set before [instance_names]
set listed {}
if {$::env(PORT_BUFFER_PORTS) eq "*"} {
  buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
} else {
  foreach pattern $::env(PORT_BUFFER_PORTS) {
    lappend listed {*}[lmap port [get_ports $pattern] {get_full_name $port}]
  }
}

# buffer_ports passes over an input that only reaches set or reset pins
foreach port [concat $::env(RESET_PORTS) $listed] {
  set bterm [[ord::get_db_block] findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set name [string map {[ _ ] _} $port]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
    -location [list [um [$pin_box xMin]] [um [$pin_box yMin]]] -buffer_name ${name}_buffer -net_name ${name}_buffered
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
report_added_cells "detail_place: port buffers" $before

estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 8_detail_place
report_failing_ends $::env(REPORT_PATHS) $place_dir/8_detail_place.failing.json
report_routability $place_dir/8_detail_place.congestion.rpt

save_stage 8_detail_place
