source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

proc edge_span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

proc constrain_slices {edge buses slices x0 x1} {
  set step [expr {($x1 - $x0) / $slices}]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set names {}
    foreach {bus width} $buses {
      lappend names {*}[bus_bits $bus $width $slice]
    }
    set from [expr {$x0 + $slice * $step + 0.5}]
    set_io_pin_constraint -pin_names $names -region [edge_span $edge $from [expr {$from + $step - 1.0}]]
  }
}

proc constrain_centre {edge patterns centre span} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names]} {
    set_io_pin_constraint -pin_names $names -region [edge_span $edge [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]]
  }
}

if {[info exists ::env(LANES)]} {
  # Serdes edge south: each lane's pipe pins stand at an even pitch on one
  # layer, centred in the lane's quarter, so that the top buffers every bit
  # on its own column between its port and this pin.
  set layer [[ord::get_db_tech] findLayer $::env(PIPE_PIN_LAYER)]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_offset tracks track_pitch
  set track_offset [um $track_offset]
  set track_pitch [um $track_pitch]
  set lane_width [expr {$die_width / $::env(LANES)}]
  for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    set names {}
    foreach {bus width} $::env(SOUTH_LANE_BUSES) {
      lappend names {*}[bus_bits $bus $width $lane]
    }
    set span [expr {([llength $names] - 1) * $::env(PIPE_PIN_PITCH)}]
    set first [expr {$lane * $lane_width + ($lane_width - $span) / 2}]
    set x [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
    foreach name $names {
      place_pin -pin_name $name -layer $::env(PIPE_PIN_LAYER) -location [list $x 0] -force_to_die_boundary
      set x [expr {$x + $::env(PIPE_PIN_PITCH)}]
    }
  }
  constrain_centre bottom $::env(SOUTH_CENTRE_PINS) [expr {$die_width / 2}] 2.0
  constrain_slices top $::env(NORTH_LANE_BUSES) $::env(LANES) 0 $die_width
  constrain_centre top $::env(NORTH_CENTRE_PINS) [expr {$die_width / 2}] 2.0

  set placed [concat $::env(SOUTH_CENTRE_PINS) $::env(NORTH_CENTRE_PINS)]
  foreach {bus width} [concat $::env(SOUTH_LANE_BUSES) $::env(NORTH_LANE_BUSES)] {
    for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
      lappend placed {*}[bus_bits $bus $width $lane]
    }
  }
  set rest {}
  foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend rest [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names $rest -region top:*
} else {
  # top: serdes pins straight under the partitions' own pins
  set margin $::env(CORE_MARGIN)
  for {set quad 0} {$quad < $::env(TOP_PARTITIONS)} {incr quad} {
    set master [[$block findInst $::env(PARTITION_INSTANCE)$quad] getMaster]
    set origin [lindex [partition_origin $quad] 0]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {![string match "pipe_rx*" $name] && ![string match "rxq_*" $name]} {
        continue
      }
      set box [$mterm getBBox]
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      regexp {^([a-z_]+)(\[\d+\])?$} $name match base index
      set x [expr {$origin + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      place_pin -pin_name "${base}_$quad$index" -layer [$layer getName] -location [list $x 0] -force_to_die_boundary
    }
  }

  # record beat slices north, over their partitions; header and handshake at the centre
  for {set quad 0} {$quad < $::env(TOP_PARTITIONS)} {incr quad} {
    set x [lindex [partition_origin $quad] 0]
    set_io_pin_constraint -pin_names [bus_bits rec_payload 128 $quad] \
      -region [edge_span top $x [expr {min($x + [partition_pitch], $die_width - $margin)}]]
  }
  constrain_centre top $::env(NORTH_CENTRE_PINS) [expr {$die_width / 2}] $::env(NORTH_CENTRE_SPAN)

  # configuration and test west, beside the band above the partitions
  set west {}
  foreach pattern $::env(WEST_PINS) {
    foreach port [get_ports $pattern] {
      lappend west [get_full_name $port]
    }
  }
  set partition_top [expr {$margin + [um [[[$block findInst $::env(PARTITION_INSTANCE)0] getMaster] getHeight]]}]
  set_io_pin_constraint -pin_names $west -region [edge_span left $partition_top [expr {$die_height - $margin}]]
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance $::env(PIN_MIN_DISTANCE) -min_distance_in_tracks

save_stage 2_pins
