source [file join [file dirname [info script]] common.tcl]

load_stage 2_pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set halo $::env(MACRO_HALO)
set keepouts {}

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc cell_area {cells} {
  set area 0.0
  foreach cell $cells {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

# the walks return the top instance for ports; keep the cells
proc real_cells {cells} {
  return [lmap cell $cells {expr {[get_full_name $cell] eq "" ? [continue] : $cell}}]
}

proc make_region {name cells box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap v $box {dbu $v}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  puts "macros: region $name [llength $cells] cells in {$box}"
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
  } else {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}

if {[info exists ::env(LANES)]} {
  set lanes $::env(LANES)
  set lane_width [expr {($core_x1 - $core_x0) / $lanes}]
  set core_width [expr {$core_x1 - $core_x0}]
  set density [expr {$cell_area / (($core_y1 - $core_y0) * $core_width - $macro_area)}]

  # capture band behind each lane's pipe pins
  set band_height 0.0
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set ports {}
    foreach {bus width} $::env(SOUTH_LANE_BUSES) {
      lappend ports {*}[get_ports [bus_bits $bus $width $lane]]
    }
    set capture_cells($lane) [real_cells [get_fanout -from $ports -endpoints_only -only_cells]]
    set height [expr {[cell_area $capture_cells($lane)] / ($lane_width * $::env(CAPTURE_BAND_DENSITY))}]
    set band_height [expr {max($band_height, ceil($height / $row_height) * $row_height)}]
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set x [expr {$core_x0 + $lane * $lane_width}]
    make_region capture_lane$lane $capture_cells($lane) [list $x $core_y0 [expr {$x + $lane_width}] [expr {$core_y0 + $band_height}]]
  }

  # lane memories above the write side: its height follows the rxq share of the registers
  set rxq_registers [llength [all_registers -clock $::env(WRITE_CLOCK)]]
  set all_registers [llength [all_registers -edge_triggered]]
  set write_height [expr {$cell_area * $rxq_registers / $all_registers / ($core_width * $density)}]
  set memory_y [expr {$core_y0 + ceil(max($write_height, $band_height + 2 * $halo) / $row_height) * $row_height}]
  puts "macros: rxq registers $rxq_registers of $all_registers, lane memories at y $memory_y"

  set lane 0
  foreach name [instances_of $::env(LANE_MACRO)] orientation $::env(LANE_MACRO_ORIENTATIONS) {
    set width [um [[[$block findInst $name] getMaster] getWidth]]
    set x [expr {$core_x0 + $lane * $lane_width}]
    # pins on the west edge in R0: the memory stands at the east side of its lane and faces the lane's logic
    if {$orientation eq "R0"} {
      set x [expr {$x + $lane_width - $width}]
    }
    # Memories that stand back to back across an inner lane edge each keep
    # half a halo from it: abutted on the grid, their obstructions stood
    # 10 nm apart and broke the metal spacing on M1 to M3.
    if {$orientation eq "R0" && $lane < $lanes - 1} {
      set x [expr {$x - $halo / 2}]
    } elseif {$orientation ne "R0" && $lane > 0} {
      set x [expr {$x + $halo / 2}]
    }
    place_fixed $name [snap $x $::env(MACRO_GRID)] $memory_y $orientation
    incr lane
  }
} else {
  set quads $::env(TOP_PARTITIONS)
  set pitch [partition_pitch]
  for {set quad 0} {$quad < $quads} {incr quad} {
    lassign [partition_origin $quad] x y
    place_fixed $::env(PARTITION_INSTANCE)$quad $x $y R0
  }
  set partition [[$block findInst $::env(PARTITION_INSTANCE)0] getMaster]
  set band_top [expr {$core_y0 + $::env(PARTITION_PORT_BAND)}]
  set partition_top [expr {$band_top + [um [$partition getHeight]]}]

  # The channels beside the partitions carry the grid, and logic there would
  # sit far from everything it talks to. Their rows stay, blocked like the
  # port band's: the sign-off placement check indexes rows by height from the
  # lowest, and stopped on the gap that rows only in the band left.

  # queue memories above their partitions, pins west, a channel in front of each
  set memories [instances_of $::env(QUEUE_MACRO)]
  set per_quad [expr {[llength $memories] / $quads}]
  set width [um [[[$block findInst [lindex $memories 0]] getMaster] getWidth]]
  set height [um [[[$block findInst [lindex $memories 0]] getMaster] getHeight]]
  set channel $::env(QUEUE_PIN_CHANNEL)
  set memory_y [expr {ceil(($partition_top + $::env(TOP_PORT_BAND)) / $row_height) * $row_height}]
  foreach name $memories {
    set index [lsearch -exact $memories $name]
    set quad [expr {$index / $per_quad}]
    set x [expr {[lindex [partition_origin $quad] 0] + ($index % $per_quad) * ($width + $channel) + $channel}]
    place_fixed $name [snap $x $::env(MACRO_GRID)] $memory_y R0
  }

  # The queue memory's M4 supply rails begin 24 nm behind its pins, so a via
  # that the router dropped from M5 onto a pin shorted them. M5 is blocked
  # along the pin edge: every pin is entered on M4 from the channel.
  set blocked_layer [[ord::get_db_tech] findLayer $::env(QUEUE_PIN_BLOCKAGE_LAYER)]
  set reach $::env(QUEUE_PIN_BLOCKAGE)
  foreach name $memories {
    set box [[$block findInst $name] getBBox]
    odb::dbObstruction_create $block $blocked_layer [expr {[$box xMin] - [dbu $reach]}] [$box yMin] \
      [expr {[$box xMin] + [dbu $reach]}] [$box yMax]
  }

  # beat payload slices above their queues
  set slice_y [expr {$memory_y + $height + $halo}]
  for {set quad 0} {$quad < $quads} {incr quad} {
    set ports [get_ports [bus_bits rec_payload 128 $quad]]
    set cells [real_cells [get_fanin -to $ports -startpoints_only -only_cells]]
    set x [lindex [partition_origin $quad] 0]
    make_region payload_slice$quad $cells [list $x $slice_y [expr {min($x + $pitch, $core_x1)}] $core_y1]
  }

  # The deskew controller talks to the dsk_ pins of all 16 lanes on the
  # partitions' north edges. Fenced above the memories, its wires crossed the
  # memory row, where M6 is the only free horizontal layer, and overflowed
  # beside the centre memories: it stands in the port band below them.
  set centre_cells {}
  foreach pattern $::env(TOP_CENTRE_CELLS) {
    lappend centre_cells {*}[get_cells -quiet $pattern]
  }

  # The names of the controller's registers find only the registers. With
  # those alone in the region, the placer put three quarters of the 4,400
  # gates between them into the queue memories' pin channels and along the
  # region's edges, where the router failed: the region takes those gates too.
  set data_pins {}
  foreach pin [get_pins -quiet -of_objects $centre_cells -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      lappend data_pins $pin
    }
  }
  set gates 0
  if {[llength $data_pins]} {
    foreach cell [real_cells [get_fanin -to $data_pins -only_cells -flat]] {
      set inst [$block findInst [get_full_name $cell]]
      set master [$inst getMaster]
      if {![$master isBlock] && ![$master isSequential] && ![$inst isDoNotTouch]} {
        lappend centre_cells $cell
        incr gates
      }
    }
  }
  puts "macros: deskew controller region takes $gates gates between its registers"
  if {[llength $centre_cells]} {
    set band_height [expr {$memory_y - $halo - $partition_top}]
    set width [expr {[cell_area $centre_cells] / $::env(TOP_CENTRE_DENSITY) / $band_height}]
    set x [expr {($core_x0 + $core_x1) / 2}]
    make_region centre $centre_cells [list [expr {$x - $width / 2}] $partition_top [expr {$x + $width / 2}] [expr {$memory_y - $halo}]]
  }
}

# The core straps end a row short of each memory's halo, so the rail between
# that row and the halo has no strap via over the memory's width; where the
# level asks for it, the row is cut with the halo.
set halo_y $halo
if {[info exists ::env(MEMORY_EDGE_ROWS)]} {
  set halo_y [expr {$halo + $::env(MEMORY_EDGE_ROWS) * $row_height}]
}
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo_y


# Port band: every pipe port's buffer stands on its bit's column, between
# the port and the partition pin straight above it, staggered over the
# band's rows. The buffers and their nets are fixed before placement, so
# that no repair buffers them again, and a blockage keeps every other cell
# out of the band.
if {[info exists ::env(BAND_PORTS)] && $::env(PARTITION_PORT_BAND) > 0} {
  set buffer_master [[ord::get_db] findMaster $::env(BAND_BUFFER)]
  set buffer_width [um [$buffer_master getWidth]]

  # The partitions' halo cut the band's rows under them: lay the rows anew
  # across the core, with their own taps at the tap distance.
  set reference [lindex [$block getRows] end]
  set site [$reference getSite]
  set site_width [um [$site getWidth]]
  set rows_top [dbu [expr {$core_y0 + $::env(PORT_BAND_ROWS) * $row_height}]]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < $rows_top} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) && [[$inst getBBox] yMin] < $rows_top} {
      odb::dbInst_destroy $inst
    }
  }
  set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set tap_width [um [$tap_master getWidth]]
  set sites [expr {int(round(($core_x1 - $core_x0) / $site_width))}]
  set band_rows {}
  set taken {}
  for {set index 0} {$index < $::env(PORT_BAND_ROWS)} {incr index} {
    set y [dbu [expr {$core_y0 + $index * $row_height}]]
    set flips [expr {round(double([[$reference getBBox] yMin] - $y) / [dbu $row_height])}]
    set orient [$reference getOrient]
    if {$flips % 2} {
      set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
    }
    set row [odb::dbRow_create $block port_band_row_$index $site [dbu $core_x0] $y $orient HORIZONTAL $sites [$site getWidth]]
    lappend band_rows $row

    set offset [expr {$index % 2 ? $::env(TAP_DISTANCE) / 2.0 : 0.0}]
    set xs [list $core_x0 [expr {$core_x1 - $tap_width}]]
    for {set x [expr {$core_x0 + $offset + $::env(TAP_DISTANCE)}]} {$x < $core_x1 - $tap_width - $::env(TAP_DISTANCE) / 4.0} {set x [expr {$x + $::env(TAP_DISTANCE)}]} {
      lappend xs [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    }
    set tap_index 0
    foreach x $xs {
      set tap [odb::dbInst_create $block $tap_master port_band_tap_${index}_$tap_index]
      $tap setOrient $orient
      $tap setLocation [dbu $x] $y
      $tap setPlacementStatus FIRM
      lappend taken [list [dbu $x] $y [expr {[dbu $x] + [$tap_master getWidth]}]]
      incr tap_index
    }
  }

  proc free_in_row {row x0 x1 taken} {
    set box [$row getBBox]
    if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
      return 0
    }
    foreach other $taken {
      lassign $other left bottom right
      if {$bottom == [$box yMin] && $left < $x1 && $right > $x0} {
        return 0
      }
    }
    return 1
  }

  set band_ports {}
  foreach pattern $::env(BAND_PORTS) {
    foreach port [get_ports $pattern] {
      lappend band_ports [get_full_name $port]
    }
  }
  set placed 0
  foreach port $band_ports {
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set column [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set x0 [dbu [expr {round(($column - $buffer_width / 2) / $site_width) * $site_width}]]
    set x1 [expr {$x0 + [$buffer_master getWidth]}]

    # the bit's own row first, then the others of the band
    set index [expr {round($column / $::env(PIPE_PIN_PITCH))}]
    set count [llength $band_rows]
    set row NULL
    for {set try 0} {$try < $count} {incr try} {
      set candidate [lindex $band_rows [expr {($index + $try) % $count}]]
      if {[free_in_row $candidate $x0 $x1 $taken]} {
        set row $candidate
        break
      }
    }
    if {$row eq "NULL"} {
      error "macros: no free site in the port band for $port at x $column"
    }

    set y0 [[$row getBBox] yMin]
    set name [string map {[ _ ] _} $port]
    insert_buffer -buffer_cell $::env(BAND_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
      -location [list [um $x0] [um $y0]] -buffer_name ${name}_buffer -net_name ${name}_buffered
    set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
    $inst setOrient [$row getOrient]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    lappend taken [list $x0 $y0 $x1]
    incr placed
  }

  puts "macros: $placed port buffers in the band of [llength $band_rows] rows"
}

set blockages [block_reserved_rows]
puts "macros: $blockages blockages over the free sites of the rows beside and under the partitions"

save_stage 3_macros
