source [file join [file dirname [info script]] common.tcl]

read_libraries
if {[info exists ::env(TOP_QUEUE_MACRO_LEF)]} {
  read_lef $::env(TOP_QUEUE_MACRO_LEF)
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_timing_constraints

set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
# the core keeps to the site and row grid, on which the rows are made
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height - 1e-6) * $row_height}]

# areas of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set partition_width 0.0
set partition_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    if {[info exists ::env(PARTITION_MASTER)] && [$master getName] eq $::env(PARTITION_MASTER)} {
      set partition_width [um [$master getWidth]]
      set partition_height [um [$master getHeight]]
    }
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

# core width
if {[info exists ::env(TOP_QUEUE_MACRO)]} {
  set queue_width [um [[$db findMaster $::env(TOP_QUEUE_MACRO)] getWidth]]
  set pin_span [expr {$::env(TOP_RECORD_PINS_PER_SLICE) * $::env(TOP_RECORD_PIN_PITCH)}]
  set queue_span [expr {$::env(TOP_QUEUE_MACROS_PER_SLICE) * ($queue_width + $::env(TOP_QUEUE_PIN_CHANNEL))}]
  set slice [expr {max($pin_span, $queue_span)}]
  set parts $::env(TOP_PARTITIONS)
  set die_width [expr {($parts * $slice - ($parts - 1) * $::env(TOP_PARTITION_CHANNEL)) / $parts}]
  set core_width [snap [expr {$die_width - 2 * $margin_x}] $site_width]
  puts "floorplan: top slice [format %.2f $slice] um (pins [format %.2f $pin_span], queues [format %.2f $queue_span])"
} else {
  # the last slice holds its queue memories too
  set parts $::env(TOP_PARTITIONS)
  set queue_master [$db findMaster $::env(QUEUE_MACRO)]
  set queues [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $::env(QUEUE_MACRO)]]
  set queue_span [expr {$queues / $parts * ([um [$queue_master getWidth]] + $::env(QUEUE_PIN_CHANNEL))}]
  set last_x [expr {[lindex [partition_origin [expr {$parts - 1}]] 0] + max($partition_width, $queue_span)}]
  set core_width [expr {[snap [expr {$last_x - $margin_x}] $site_width] + $site_width}]
}

# core height: the cells, macros and taps at the starting utilization; a
# partition's top puts only its own cells and memories into the band above them
set util [expr {$::env(CORE_UTILIZATION) / 100.0}]
set fixed_area 0.0
set fixed_height 0.0
if {[info exists ::env(PARTITION_MASTER)]} {
  set fixed_area [expr {$parts * $partition_width * $partition_height}]
  set fixed_height [expr {$partition_height + $::env(PARTITION_PORT_BAND)}]
}

proc core_height {tap_share} {
  global util cell_area macro_area fixed_area fixed_height core_width row_height
  set rows [expr {int(ceil(($cell_area + $macro_area - $fixed_area) / ($util - $tap_share) / $core_width / $row_height))}]
  return [expr {$fixed_height + ($rows + $rows % 2) * $row_height}]
}

proc make_core {core_height} {
  global margin_x margin_y core_width
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}

# the taps' share of the core from a first cut
set core_height [core_height 0.0]
make_core $core_height
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    odb::dbInst_destroy $inst
  }
}
set tap_share [expr {$tap_area / ($core_width * $core_height)}]

set core_height [core_height $tap_share]
make_core $core_height
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {$core_width * ($core_height - $fixed_height)}]
set start_util [expr {100.0 * ($cell_area + $macro_area - $fixed_area + $tap_share * $core_area) / $core_area}]
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, starting utilization [format %.1f $start_util]%"

save_stage 1_floorplan
