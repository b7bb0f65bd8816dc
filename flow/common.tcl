set design $::env(DESIGN_NAME)
set place_dir $::env(PLACE_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $::env(FLOW_CONFIG)
source $::env(LAYOUT_HOOKS)
file mkdir $place_dir

# with several corners each library is read once for each, under the corner's name
proc read_libraries {{corners {}}} {
  global platform_dir
  if {![llength $corners]} {
    set corners [list $::env(CORNER)]
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  set ::corner_libraries {}
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [dict get {LVT L RVT R SLVT SL} $vt]
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }

  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set files {}
    foreach vt $::env(ASAP7_USE_VT) {
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
      }
    }
    lappend files {*}$::env(ADDITIONAL_LIBS_$corner)
    foreach file $files {
      read_liberty {*}$scene $file
    }
    dict set ::corner_libraries $corner $files
  }
}

# Several modes give each corner a scene a mode, named CORNER_MODE after the
# first mode, so that repair holds every mode at once. The first mode takes
# over the scenes of the corners. Each mode then has sign-off's constraints,
# with the scan enables of the flip-flops held, since no mode is left to time
# the functional and shift paths together.
proc read_timing_constraints {{modes {}}} {
  global platform_dir
  if {[llength $modes] > 1} {
    set ::SDC_USE signoff
    foreach mode $modes {
      # the scenes stand before the constraints, whose port budgets follow
      # the clock arrivals of the mode's own scenes
      if {$mode ne [lindex $modes 0]} {
        set_mode $mode
        dict for {corner files} $::corner_libraries {
          define_scene ${corner}_$mode -mode $mode -liberty $files
        }
      }
      set ::SIGNOFF_MODE $mode
      read_sdc -mode $mode $::env(SDC_FILE)
    }
    unset ::SIGNOFF_MODE ::SDC_USE
    set_mode [lindex $modes 0]
  } else {
    read_sdc $::env(SDC_FILE)
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {stage {corners {}} {modes {}}} {
  global place_dir
  read_libraries $corners
  read_db $place_dir/$stage.odb
  read_timing_constraints $modes
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {stage} {
  global place_dir
  write_db $place_dir/$stage.odb
  write_def $place_dir/$stage.def
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {microns step} {
  return [expr {round(floor($microns / $step + 1e-6)) * $step}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc bus_bits {bus width slice} {
  set names {}
  for {set bit [expr {$slice * $width}]} {$bit < ($slice + 1) * $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc partition_pitch {} {
  set master [[[ord::get_db_block] findInst $::env(PARTITION_INSTANCE)0] getMaster]
  set grid $::env(TOP_PARTITION_GRID)
  return [expr {ceil(([um [$master getWidth]] + $::env(TOP_PARTITION_CHANNEL)) / $grid) * $grid}]
}

# partitions sit on a grid common to the tracks of M3, M5 and M7, so that their pins stay on the top's tracks
proc partition_origin {index} {
  set grid $::env(TOP_PARTITION_GRID)
  set x0 [expr {ceil($::env(CORE_MARGIN) / $grid) * $grid}]
  return [list [expr {$x0 + $index * [partition_pitch]}] [expr {$::env(CORE_MARGIN) + $::env(PARTITION_PORT_BAND)}]]
}

proc report_stage_timing {stage} {
  global place_dir
  report_design_area
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -format end > $place_dir/$stage.endpoints.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $place_dir/$stage.paths.rpt

  # the functional view alone, as sign-off's func mode holds the scan enable low
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
  puts "functional, scan enable low:"
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $place_dir/$stage.func_paths.rpt
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
}

# worst slack, total negative slack and failing ends of each corner; returns
# the worst slacks as {corner {setup hold}}
proc report_corner_slack {corners} {
  set result {}
  foreach corner $corners {
    foreach {side check} {max setup min hold} {
      with_output_to_variable worst_text {report_checks -path_delay $side -scenes $corner -format slack_only}
      set worst ""
      foreach line [split $worst_text "\n"] {
        if {[regexp {^\S+\s+(-?[0-9.]+)$} [string trim $line] -> slack]} {
          set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
      }
      with_output_to_variable ends_text {report_checks -path_delay $side -scenes $corner -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0}
      set tns 0.0
      set failing 0
      foreach line [split $ends_text "\n"] {
        if {[regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
      puts [format "timing %s %s: worst %s ps, tns %.1f ps, %d failing ends" $corner $check $worst $tns $failing]
      dict set result $corner $check $worst
    }
  }
  return $result
}

# cell area without fillers and taps, and the share of each threshold voltage
proc report_cell_mix {} {
  set total 0.0
  foreach vt {L R SL} { set area($vt) 0.0 }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getName] eq $::env(TAP_CELL_NAME)} {
      continue
    }
    set cell_area [master_area $master]
    set total [expr {$total + $cell_area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      set area($vt) [expr {$area($vt) + $cell_area}]
    }
  }
  puts [format "cells: %.1f um2, lvt %.1f%%, rvt %.1f%%, slvt %.1f%%" $total \
    [expr {100 * $area(L) / $total}] [expr {100 * $area(R) / $total}] [expr {100 * $area(SL) / $total}]]
}

# the scenes of the corners in every mode
proc mode_scenes {corners modes} {
  set scenes $corners
  foreach mode [lrange $modes 1 end] {
    foreach corner $corners {
      lappend scenes ${corner}_$mode
    }
  }
  return $scenes
}

# insertion delay and skew of each clock at each corner
proc report_clock_trees {corners} {
  foreach corner $corners {
    puts "clock trees at $corner:"
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
  }
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# count and area of the cells that a step added, against the names from before it
proc report_added_cells {label before} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr count
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  puts [format "%s added %d cells, %.1f um2" $label $count $area]
}

# Rows beside and under the partitions (the channels and the port band)
# hold no logic: blockages over every free site keep other cells out. The
# detailed placer refuses fixed cells under a blockage, so none covers the
# band's own cells. Fill must reach these rows, whose wells need it to reach
# the taps: the blockages go before fill and come back when fill is taken out.
proc reserved_rows {} {
  set block [ord::get_db_block]
  if {![info exists ::env(PARTITION_INSTANCE)]} {
    return {}
  }
  set top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $::env(PARTITION_INSTANCE)* [$inst getName]]} {
      set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
  }
  return [lmap row [$block getRows] {expr {[[$row getBBox] yMax] <= $top ? $row : [continue]}}]
}

proc block_reserved_rows {} {
  set block [ord::get_db_block]
  set count 0
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach row [reserved_rows] {
    set box [$row getBBox]
    set edges {}
    if {[dict exists $cells [$box yMin]]} {
      foreach edge [dict get $cells [$box yMin]] {
        lassign $edge left right
        if {$left < [$box xMax] && $right > [$box xMin]} {
          lappend edges $edge
        }
      }
    }
    set x [$box xMin]
    foreach edge [lsort -integer -index 0 $edges] {
      lassign $edge left right
      if {$left > $x} {
        odb::dbBlockage_create $block $x [$box yMin] $left [$box yMax]
        incr count
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$box xMax]} {
      odb::dbBlockage_create $block $x [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  return $count
}

proc unblock_reserved_rows {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [reserved_rows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach row [dict get $rows [$box yMin]] {
      lassign $row left right top
      if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMax] <= $top} {
        odb::dbBlockage_destroy $blockage
        break
      }
    }
  }
}

# The channels' rows get the grid's rails, for the fill that they take at
# the end. During placement they drew the placer's cells apart even while
# blocked (1,219 failing ends at detailed placement against 7 without them),
# so they are set aside with their taps after the grid and laid again
# before fill. The block keeps them as properties in between.
proc set_aside_channel_rows {} {
  set block [ord::get_db_block]
  set rows {}
  set boxes {}
  foreach row [reserved_rows] {
    if {[string match port_band_row_* [$row getName]]} {
      continue
    }
    set box [$row getBBox]
    lappend rows [list [$row getName] [[$row getSite] getName] [$box xMin] [$box yMin] [$row getOrient] [$row getSiteCount]]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbRow_destroy $row
  }
  proc in_boxes {box boxes} {
    foreach other $boxes {
      lassign $other x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
        return 1
      }
    }
    return 0
  }
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) && [in_boxes [$inst getBBox] $boxes]} {
      lappend taps [list [$inst getName] [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  foreach blockage [$block getBlockages] {
    if {[in_boxes [$blockage getBBox] $boxes]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  if {![llength $rows]} {
    return
  }
  odb::dbStringProperty_create $block channel_rows $rows
  odb::dbStringProperty_create $block channel_taps $taps
  puts "channel rows: [llength $rows] rows and [llength $taps] taps set aside"
}

proc restore_channel_rows {} {
  set block [ord::get_db_block]
  set rows [odb::dbStringProperty_find $block channel_rows]
  set taps [odb::dbStringProperty_find $block channel_taps]
  if {$rows eq "NULL"} {
    return
  }
  foreach row [$rows getValue] {
    lassign $row name site_name x y orient count
    foreach lib [[ord::get_db] getLibs] {
      if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
      }
    }
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count [$site getWidth]
  }
  set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  foreach tap [$taps getValue] {
    lassign $tap name x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  puts "channel rows: [llength [$rows getValue]] rows and [llength [$taps getValue]] taps laid again"
  odb::dbProperty_destroy $rows
  odb::dbProperty_destroy $taps
}
