source [file join [file dirname [info script]] report_common.tcl]

if {[info exists ::env(PARTITION_MASTER)]} {
  load_flat "clock $corner"
} else {
  load_final "clock $corner"
}

# Insertion is the latest late rising arrival at a register or latch clock
# pin, the memories' read clocks included, and skew runs to it from the
# earliest early arrival. The timer's latency report takes a late arrival
# with the late derates of the constraints and the high end of each pin's
# capacitance range in Liberty, and an early one with the early derates and
# the low end, so that at SS one pin's late arrival lies about 18% above its
# early one. It credits no common path, while the timer's setup and hold
# checks take back, for each pair, what the path that both share adds to
# that spread. The report is read per clock, because the arrival property of
# a pin takes every arrival there, which at a flat top is not the clock's
# alone.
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
