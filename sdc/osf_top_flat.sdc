# The partitions' own constraints for the top read flat with the partitions'
# netlists, after sdc/osf_top.sdc. Sign-off reads the top on the partitions'
# views and never reads this file.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set period 1000

# root multiplexers, the partitions' too: the top's own search does not
# follow test_mode through a partition's pins
foreach mux [get_cells -hierarchical -filter "ref_name == AO22x2_ASAP7_75t_R" *] {
  set name [get_full_name $mux]
  foreach {first second} {A1 A2 B1 B2} {
    set select ""
    set test_arm 0
    foreach pin_name [list $first $second] {
      set pin [get_pins $name/$pin_name]
      set sources [lmap start [get_fanin -flat -to $pin -startpoints_only] { get_full_name $start }]
      if {"test_mode" in $sources} {
        set select $pin
      } elseif {"scan_clk" in $sources} {
        set test_arm 1
      }
    }
    if {$select ne ""} {
      # the partition's own case analysis: rxq_clk_N in func, scan_clk in shift
      set_case_analysis [expr {$test_arm == ($mode eq "shift")}] $select
    }
  }
}

proc first_stages {pattern} {
  get_pins [lmap cell [get_cells -hierarchical $pattern] { format %s/D [get_full_name $cell] }]
}

if {$mode eq "func"} {
  set from_rxq [get_clocks rxq_clk_*]
  set from_core [get_clocks core_clk]

  # the crossings inside the partitions, as the partition's constraints give them
  foreach {from pattern} {
    rxq *u_read.g_sync_wptr*.stage?0?*
    rxq *u_read.g_sync_drop*.stage?0?*
    rxq *u_read.u_sync_*.stage?0?*
    core *u_write.g_sync_rptr*.stage?0?*
    core *u_write.u_sync_request.stage?0?*
    core u_capture_sync.stage?0?*
  } {
    set clocks [expr {$from eq "rxq" ? $from_rxq : $from_core}]
    set stages [first_stages $pattern]
    # Gray pointers and counts, and single-register levels, each into its own
    # synchronizer: one period without a hold check
    set_max_delay $period -ignore_clock_latency -from $clocks -to $stages
    set_false_path -hold -from $clocks -to $stages
  }

  set lane_config [get_cells -hierarchical {u_regs.lane_enable* u_regs.lane_number*}]
  # held configuration, sampled under the synchronized restart request
  set_max_delay $period -ignore_clock_latency -from $lane_config -to [get_clocks rxq_clk_*]
  set_false_path -hold -from $lane_config -to [get_clocks rxq_clk_*]
}

if {$mode eq "shift"} {
  set first [concat [first_stages *u_sync*.stage?0?*] [first_stages u_capture_sync.stage?0?*]]
  # A synchronizer's first stage is on no scan chain, and in shift its only
  # load, the next stage, takes its scan input: nothing reads the first
  # stage's value in shift, so its functional input has no hold check there.
  # The partition's constraints time both trees from their own pins, while
  # here the top's core tree lies between them.
  set_false_path -hold -to $first
}

if {$mode eq "func"} {
  # The scan inputs reach only the scan inputs of flip-flops and lockup
  # latches, which the scan enables, held at 0 in func, leave unused.
  set_false_path -from [get_ports scan_in*]
}
