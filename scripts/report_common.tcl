source [file join [file dirname [info script]] .. flow common.tcl]

source $::env(TARGETS)
set limits [dict get $targets $design]
set corner $::env(CORNER)
set failures 0

proc result {name ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
}

proc need {name path} {
  if {![file readable $path]} {
    result $name 0 "missing $path"
    exit 1
  }
}

proc finish {} {
  global failures
  exit [expr {$failures > 0}]
}

# a corner that the kit doesn't ship is refused before any library is read
proc need_corner {name} {
  global corner platform_dir
  if {![llength [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*]]} {
    result $name 0 "no standard-cell library at corner $corner"
    exit 1
  }
}

# the SPEF of the corner, else the one of every corner, where it is newer
# than its layout
proc spef_of {name prefix layout} {
  global corner
  foreach spef [list ${prefix}_$corner.spef $prefix.spef] {
    if {![file readable $spef]} {
      continue
    }
    if {[file mtime $spef] < [file mtime $layout]} {
      result "$name parasitics" 0 "$spef is older than $layout"
      return ""
    }
    return $spef
  }
  return ""
}

# A sub-make takes the level's and release's layout folders from its own
# command line, while a path that a calling make exported can stand for an
# older release. A database outside the folder of the layout under check is
# therefore refused.
proc need_release {name db} {
  set folder [file normalize [file dirname $::env(FINAL_DIR)]]
  if {[string first $folder/ [file normalize $db]] != 0} {
    result $name 0 "$db is not a layout of this release, whose folder is [file dirname $::env(FINAL_DIR)]"
    exit 1
  }
  puts "database: $db"
}

# A database without a SPEF beside it is extracted here. ASAP7 has one set of
# extraction rules for every corner.
proc load_final {name {modes {}}} {
  global corner platform_dir
  set db $::env(REPORT_DB)
  need_corner $name
  need_release $name $db
  need $name $db
  set ::clock_tree_built 1
  read_libraries
  read_db $db
  # A sub-make keeps the database of the level that it was called from, so a
  # database of the other level is refused here.
  set block_name [[ord::get_db_block] getName]
  if {$block_name ne $::env(DESIGN_NAME)} {
    result $name 0 "$db holds $block_name, not $::env(DESIGN_NAME)"
    exit 1
  }
  # with one corner the first mode has no scene of its own until it is given one
  if {[llength $modes] > 0} {
    set_mode [lindex $modes 0]
    define_scene $corner -mode [lindex $modes 0] -liberty [dict get $::corner_libraries $corner]
  }
  read_timing_constraints $modes
  set_propagated_clock [all_clocks]
  set spef [spef_of $name [file rootname $db] $db]
  if {$spef ne ""} {
    read_spef $spef
    puts "parasitics: $spef"
  } else {
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing
    puts "parasitics: extracted from $db"
  }
}

proc cell_area {inst} {
  return [master_area [$inst getMaster]]
}

# standard cells of the level, without fill, taps, memories and partitions
proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" ||
        [$master getName] eq $::env(TAP_CELL_NAME)} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# The top's netlist with the partition's own netlist in each of its places,
# both memories by their Liberty, and the parasitics of every level. A
# missing SPEF fails the session, but the rest is still timed.
proc load_flat {name} {
  global corner platform_dir
  set top $::env(FLAT_TOP)
  set partition $::env(FLAT_PARTITION)
  need_corner $name
  need $name $top.v
  need $name $partition.v

  set memories {fakeregfile_64x64 fakeregfile_128x64}
  set ::env(ADDITIONAL_LEFS) [lmap memory $memories {format %s/lef/%s.lef $platform_dir $memory}]
  set ::env(ADDITIONAL_LIBS_$corner) [lmap memory $memories {format %s/lib/NLDM/%s.lib $platform_dir $memory}]
  set ::clock_tree_built 1
  read_libraries
  read_verilog $partition.v
  read_verilog $top.v
  link_design -hier $::env(DESIGN_NAME)
  read_timing_constraints
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  set spefs [list "" [spef_of $name $top $top.v]]
  set partition_spef [spef_of $name $partition $partition.v]
  for {set index 0} {$index < $::env(TOP_PARTITIONS)} {incr index} {
    lappend spefs $::env(PARTITION_INSTANCE)$index $partition_spef
  }
  foreach {instance spef} $spefs {
    if {$spef eq ""} {
      result "$name parasitics" 0 "no SPEF[expr {$instance eq "" ? " of the top" : " for $instance"}]"
    } elseif {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
  puts "netlists: $top.v, $partition.v"
  puts "parasitics: [lsort -unique [lsearch -all -inline -not [lmap {instance spef} $spefs {set spef}] {}]]"
}
