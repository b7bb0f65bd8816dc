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
# early one. It credits no common path. The timer's setup and hold checks
# take back, for each pair, what the path that both share adds to that
# spread: the skew figure takes back only what the path that every sink
# shares adds, from the clock's port to the first net that branches, which
# is never more than the timer takes back for any pair, and the figure
# without it stands beside it. The report is read per clock, because the
# arrival property of a pin takes every arrival there, which at a flat top
# is not the clock's alone.

# the last pin on the path that every sink of a clock shares
proc shared_pin {clock} {
  set pin [lindex [get_property $clock sources] 0]
  while {1} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] != 1 || [get_property [lindex $loads 0] is_hierarchical]} {
      return $pin
    }
    set cell [get_cells -of_objects [lindex $loads 0]]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1 || [get_property [lindex $loads 0] is_register_clock]} {
      return $pin
    }
    set pin [lindex $outputs 0]
  }
}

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
  set shared [shared_pin $clock]
  set credit 0.0
  if {[get_property $shared is_port] == 0} {
    set clocks [lmap other [get_property $shared clocks] {get_name $other}]
    if {$clocks ne [list $name]} {
      result "$name shared path $corner" 0 "[get_full_name $shared] carries $clocks"
      continue
    }
    set credit [expr {[get_property $shared arrival_max_rise] - [get_property $shared arrival_min_rise]}]
  }
  set credited [expr {$skew - $credit}]
  set insertion_limit [dict get $limits ${kind}_insertion]
  set skew_limit [dict get $limits ${kind}_skew]
  result "$name insertion $corner" [expr {$latest <= $insertion_limit}] \
    "$latest ps, limit $insertion_limit ps, latest at $latest_pin"
  result "$name skew $corner" [expr {$credited <= $skew_limit}] \
    [format "%.1f ps, limit %s ps; %s ps without credit (%s to %s), earliest at %s; %.1f ps of the path to %s taken back" \
      $credited $skew_limit $skew $earliest $latest $earliest_pin $credit [get_full_name $shared]]
}

finish
