source [file join [file dirname [info script]] common.tcl]

load_stage 4_pdn

set block [ord::get_db_block]
set db [ord::get_db]
array set scan_master $::env(SCAN_FLOP_MAP)

proc clock_names {pin} {
  return [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# A flop whose D input has a path from a register of another clock receives a
# crossing: every synchronizer's first stage, and the registers that sample
# held configuration. They stay plain flops and join no chain, so that no
# chain can end on or pass through a first stage.
set flops {}
set receivers {}
foreach inst [$block getInsts] {
  if {![info exists scan_master([[$inst getMaster] getName])]} {
    continue
  }
  set name [$inst getName]
  set own [clock_names [get_pins $name/CLK]]
  set crossing 0
  foreach start [get_fanin -to [get_pins $name/D] -startpoints_only] {
    if {[get_property $start direction] ne "input" || [get_property $start is_port]} {
      continue
    }
    foreach clock [clock_names $start] {
      if {[lsearch -exact $own $clock] < 0} {
        set crossing 1
      }
    }
  }
  if {$crossing} {
    lappend receivers $name
  } else {
    lappend flops $inst
  }
}
puts "scan_swap: [llength $flops] flops to swap, [llength $receivers] crossing receivers stay plain"
set report [open $place_dir/5_scan_swap.receivers w]
puts $report [join [lsort -dictionary $receivers] \n]
close $report

# Same name, same nets. Scan input and enable join at stitching: left open
# here, they keep the placer's timing repair off a net of 5,000 pins that a
# tree by location replaces anyway.
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster $scan_master([[$inst getMaster] getName])]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
}
global_connect

report_design_area
save_stage 5_scan_swap
