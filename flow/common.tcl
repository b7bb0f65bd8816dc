set design $::env(DESIGN_NAME)
set place_dir $::env(PLACE_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $::env(FLOW_CONFIG)
file mkdir $place_dir

proc read_libraries {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [dict get {LVT L RVT R SLVT SL} $vt]
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }

  set corner $::env(CORNER)
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  foreach lib $::env(ADDITIONAL_LIBS_$corner) {
    read_liberty $lib
  }
}

proc read_timing_constraints {} {
  global platform_dir
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {stage} {
  global place_dir
  read_libraries
  read_db $place_dir/$stage.odb
  read_timing_constraints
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
  return [list [expr {$x0 + $index * [partition_pitch]}] $::env(CORE_MARGIN)]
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
