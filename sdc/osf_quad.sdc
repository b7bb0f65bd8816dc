# mode and use
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
set use signoff
if {[info exists ::env(SDC_USE)]} { set use $::env(SDC_USE) }
if {[info exists ::SDC_USE]} { set use $::SDC_USE }
if {$mode ni {func shift} || $use ni {flow signoff}} {
  error "osf_quad.sdc: SIGNOFF_MODE is func or shift, SDC_USE is flow or signoff"
}

set period 1000
set scan_period 10000

# clocks
if {$mode eq "func"} {
  create_clock -name core_clk -period $period [get_ports core_clk]
  create_clock -name rxq_clk -period $period [get_ports rxq_clk]
  set rxq_clock rxq_clk
  set clock_period $period
} else {
  # the top's root multiplexer passes scan_clk to core_clk in shift, so both
  # pins carry the same shift clock
  create_clock -name core_clk -period $scan_period [get_ports core_clk]
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
  set rxq_clock scan_clk
  set clock_period $scan_period
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# rxq root multiplexer
set mux_selects {}
foreach mux [get_cells -hierarchical -filter "ref_name == AO22x2_ASAP7_75t_R" *] {
  set name [get_full_name $mux]
  foreach {first second} {A1 A2 B1 B2} {
    set select ""
    set test_arm 0
    foreach pin_name [list $first $second] {
      set pin [get_pins $name/$pin_name]
      set sources [lmap start [get_fanin -to $pin -startpoints_only] { get_full_name $start }]
      if {"test_mode" in $sources} {
        set select $pin
      } elseif {"scan_clk" in $sources} {
        set test_arm 1
      }
    }
    if {$select ne ""} {
      lappend mux_selects $select [expr {$test_arm == ($mode eq "shift")}]
    }
  }
}
foreach {pin value} $mux_selects {
  # hold the multiplexer on rxq_clk in func and on scan_clk in shift, at the
  # select pins of its AO22 cell: test_mode and scan_en stay free, since they
  # also reach clock-gate enables
  set_case_analysis $value $pin
}

# scan enables of the flip-flops
if {$use eq "signoff"} {
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
  if {[llength $scan_flops]} {
    set scan_enables [get_pins [lmap cell $scan_flops { format %s/SE [get_full_name $cell] }]]
    # sign-off times each mode as it runs, functional data in func and the
    # chains in shift; the flow leaves these pins free and times both
    set_case_analysis [expr {$mode eq "shift"}] $scan_enables
  }
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the lane memory has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rxq [at_mean_arrival $rxq_clock]
set budget [expr {0.6 * $clock_period}]

# pipe receive
set pipe [get_ports pipe_*]
if {$mode eq "func"} {
  # 30 ps tighter than the chip's 450 ps, for the top's port buffer and its
  # short wires in the band under the partition
  set_input_delay -clock rxq_clk -max 480 $pipe
  set_input_delay -clock rxq_clk -min 60 $pipe
} else {
  set_input_delay {*}$rxq -max $budget $pipe
  set_input_delay {*}$rxq -min 0 $pipe
}

# partition ports on core_clk
set partition {ts_* reg_* ctl_* qrec_* dsk_*}
set_input_delay {*}$core -max $budget [get_ports -filter "direction == input" $partition]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $partition]
set_output_delay {*}$core -max $budget [get_ports -filter "direction == output" $partition]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $partition]

# scan and test ports
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max $budget $test_in
set_input_delay {*}$core -min 0 $test_in
set_input_delay {*}$rxq -max $budget -add_delay $test_in
set_input_delay {*}$rxq -min 0 -add_delay $test_in
set_output_delay {*}$core -max $budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# resets
set resets [get_ports {core_rst_n rxq_rst_n}]
# both resets are asynchronous and reach only the reset synchronizers, which
# assert at once and release on their own clock: the wire is bounded to one
# period and has no hold check
set_max_delay $period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# crossings between rxq_clk and core_clk
proc first_stages {pattern} {
  get_pins [lmap cell [get_cells -hierarchical $pattern] { format %s/D [get_full_name $cell] }]
}

if {$mode eq "func"} {

  set from_rxq [get_clocks rxq_clk]
  set from_core [get_clocks core_clk]

  # rxq to core
  set write_pointers [first_stages *u_read.g_sync_wptr*.stage?0?*]
  # Gray write pointers: one period from the source register keeps the bits
  # of a word within one core cycle of each other, and a crossing has no hold
  set_max_delay $period -ignore_clock_latency -from $from_rxq -to $write_pointers
  set_false_path -hold -from $from_rxq -to $write_pointers

  set drop_counts [first_stages *u_read.g_sync_drop*.stage?0?*]
  # Gray counts of dropped words, bounded like the pointers
  set_max_delay $period -ignore_clock_latency -from $from_rxq -to $drop_counts
  set_false_path -hold -from $from_rxq -to $drop_counts

  set lane_levels [first_stages *u_read.u_sync_*.stage?0?*]
  # handshake and status levels (stopped, ack, request, overflow), each a
  # single register into its own synchronizer
  set_max_delay $period -ignore_clock_latency -from $from_rxq -to $lane_levels
  set_false_path -hold -from $from_rxq -to $lane_levels

  # core to rxq
  set read_pointers [first_stages *u_write.g_sync_rptr*.stage?0?*]
  # Gray read pointers, bounded like the write pointers
  set_max_delay $period -ignore_clock_latency -from $from_core -to $read_pointers
  set_false_path -hold -from $from_core -to $read_pointers

  set restart_requests [first_stages *u_write.u_sync_request.stage?0?*]
  # restart requests, one register each into its own synchronizer
  set_max_delay $period -ignore_clock_latency -from $from_core -to $restart_requests
  set_false_path -hold -from $from_core -to $restart_requests

  set capture [first_stages u_capture_sync.stage?0?*]
  # the registered ctl_arm into the capture synchronizer, a single register
  set_max_delay $period -ignore_clock_latency -from $from_core -to $capture
  set_false_path -hold -from $from_core -to $capture

  set lane_config [get_cells -hierarchical {u_regs.lane_enable* u_regs.lane_number*}]
  # LANE_ENABLE and LANE_NUMBER are held data: the write side samples them
  # only under its synchronized restart request, and they change only while
  # capture is disarmed; one period bounds them like the synchronized levels
  set_max_delay $period -ignore_clock_latency -from $lane_config -to [get_clocks rxq_clk]
  set_false_path -hold -from $lane_config -to [get_clocks rxq_clk]

}
