source [file join [file dirname [info script]] report_common.tcl]

if {[info exists ::env(PARTITION_MASTER)]} {
  load_flat "clock $corner"
} else {
  load_final "clock $corner"
}

# Insertion is the latest rising arrival at a register clock pin, and skew
# runs from the earliest early arrival to it, with the derates of the
# constraints and no credit for the common path. The timer's latency report
# is read per clock, because the arrival property of a pin takes every
# arrival there, which at a flat top is not the clock's alone.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![regexp {^(rxq|core)_clk} $name -> kind]} {
    continue
  }
  with_output_to_variable text {report_clock_latency -clock $clock -digits 1}
  set pattern {rise -> rise\s+min\s+max\s+\S+\s+\S+ source latency\s+(\S+)\s+network latency (\S+)\s+(\S+)\s+network latency (\S+)\s+-+\s+(\S+)\s+(\S+) latency\s+(\S+) skew}
  if {![regexp $pattern $text -> earliest earliest_pin latest latest_pin early late skew]} {
    result "$name $corner" 0 "latency report not read: [string range [string trim $text] 0 200]"
    continue
  }
  set insertion_limit [dict get $limits ${kind}_insertion]
  set skew_limit [dict get $limits ${kind}_skew]
  result "$name insertion $corner" [expr {$latest <= $insertion_limit}] \
    "$latest ps, limit $insertion_limit ps, latest at $latest_pin"
  result "$name skew $corner" [expr {$skew <= $skew_limit}] \
    "$skew ps ($earliest to $latest), limit $skew_limit ps, earliest at $earliest_pin"
}

finish
