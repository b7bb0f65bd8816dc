# mode and use
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
set use signoff
if {[info exists ::env(SDC_USE)]} { set use $::env(SDC_USE) }
if {[info exists ::SDC_USE]} { set use $::SDC_USE }
if {$mode ni {func shift} || $use ni {flow signoff}} {
  error "osf_top.sdc: SIGNOFF_MODE is func or shift, SDC_USE is flow or signoff"
}

set period 1000
set scan_period 10000
set quads {0 1 2 3}

# clocks
if {$mode eq "func"} {
  create_clock -name core_clk -period $period [get_ports core_clk]
  foreach quad $quads {
    create_clock -name rxq_clk_$quad -period $period [get_ports rxq_clk_$quad]
  }
  set core_clock core_clk
  set clock_period $period
} else {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
  set core_clock scan_clk
  set clock_period $scan_period
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# core root multiplexer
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
  # hold the multiplexer on core_clk in func and on scan_clk in shift, at the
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

# the record queue memories have a typical view only, so they take twice the
# derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_clock]
set budget [expr {0.6 * $clock_period}]
set through_budget [expr {0.3 * $clock_period}]

# pipe receive, one interface a quad
# the pipe, scan and test ports pass to the quads' pins without a register;
# where a quad leaves 60% of the period outside, half of that goes to the
# outside and half to the top
foreach quad $quads {
  set pipe [get_ports pipe_rx_*_$quad]
  if {$mode eq "func"} {
    set_input_delay -clock rxq_clk_$quad -max 450 $pipe
    set_input_delay -clock rxq_clk_$quad -min 60 $pipe
  } else {
    set_input_delay {*}$core -max $through_budget $pipe
    set_input_delay {*}$core -min 0 $pipe
  }
}

# configuration stream and output beats
set cfg_in [get_ports {cfg_valid cfg_data*}]
set rec_out [get_ports {rec_valid rec_header* rec_payload*}]
# The flow's eco repairs hold from these inputs against an arrival that
# leads the budget by ::PORT_HOLD_LEAD: the flat reading of both levels
# counts the budgets from the mean clock arrival of all their registers,
# which the partitions' flip-flops put before the top's own, and there it
# read shift hold at rec_ready and cfg_data 24 ps worse than the top alone.
set input_hold [expr {[info exists ::PORT_HOLD_LEAD] ? -$::PORT_HOLD_LEAD : 0}]
if {$mode eq "func"} {
  set_input_delay {*}$core -max 400 $cfg_in
  set_input_delay {*}$core -min $input_hold $cfg_in
  set_output_delay {*}$core -max 400 [get_ports cfg_ready]
  set_output_delay {*}$core -min 0 [get_ports cfg_ready]
  set_input_delay {*}$core -max 550 [get_ports rec_ready]
  set_input_delay {*}$core -min $input_hold [get_ports rec_ready]
  set_output_delay {*}$core -max 550 $rec_out
  set_output_delay {*}$core -min 0 $rec_out
} else {
  set_input_delay {*}$core -max $budget [get_ports {cfg_valid cfg_data* rec_ready}]
  set_input_delay {*}$core -min $input_hold [get_ports {cfg_valid cfg_data* rec_ready}]
  set_output_delay {*}$core -max $budget [get_ports {cfg_ready rec_valid rec_header* rec_payload*}]
  set_output_delay {*}$core -min 0 [get_ports {cfg_ready rec_valid rec_header* rec_payload*}]
}

# scan and test ports
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max $through_budget $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max $through_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
if {$mode eq "func"} {
  # The test inputs also reach the partitions' rxq side, whose clocks are
  # asynchronous to core_clk and which sees them only static in func: the
  # wire is bounded and has no hold check, as for the resets. The input delay
  # counts from the core registers' mean clock arrival, up to half a period
  # at SS, which the bound does not take back: one period from the port is
  # therefore a bound of one and a half periods here.
  set_max_delay [expr {1.5 * $period}] -ignore_clock_latency -from [get_clocks core_clk] -through $test_in -to [get_clocks rxq_clk_*]
  set_false_path -hold -from [get_clocks core_clk] -through $test_in -to [get_clocks rxq_clk_*]
}

# resets
set resets [get_ports {core_rst_n rxq_rst_n_*}]
# all resets are asynchronous and reach only reset synchronizers, the top's
# own and one in each quad, which assert at once and release on their own
# clock: the wire is bounded to one period and has no hold check
set_max_delay $period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# the partitions' views check their reset pins against a clock, so the
# resets get an arrival of their own; the bound above still applies
if {$mode eq "func"} {
  set_input_delay 0 -clock core_clk [get_ports core_rst_n]
  for {set quad 0} {$quad < 4} {incr quad} {
    set_input_delay 0 -clock rxq_clk_$quad [get_ports rxq_rst_n_$quad]
  }
} else {
  set_input_delay 0 -clock scan_clk $resets
}

# idle functional clock pins in shift
if {$mode eq "shift"} {
  # every root multiplexer selects scan_clk in shift, so the recovered clocks
  # reach no register and are held like quiet data pins of the shift clock
  set_input_delay {*}$core -max [expr {0.6 * $scan_period}] [get_ports rxq_clk_*]
  set_input_delay {*}$core -min 0 [get_ports rxq_clk_*]
}
