source [file join [file dirname [info script]] report_common.tcl]

set step $::env(READBACK_STEP)
set folder $::env(READBACK_DIR)
set figures_file $folder/${design}_$corner.database

# worst setup and hold slack of each port group, empty where no path is timed
proc group_slacks {} {
  set figures {}
  foreach {direction pattern} $::env(READBACK_GROUPS) {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {delay check} {max setup min hold} {
      set slack ""
      set path ""
      if {[llength $ports]} {
        set path [lindex [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      }
      if {$path ne ""} {
        set slack [get_property $path slack]
        set path [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
      dict set figures "$pattern $direction" $check [list $slack $path]
    }
  }
  return $figures
}

# The level's routed database at the corner, with the sign-off constraints
# of func. The port budgets count from the clock arrival of a reference
# register, which the written constraints name.
if {$step eq "database"} {
  file delete $figures_file
  load_final "readback $corner"

  set written $folder/${design}_$corner.database.sdc
  write_sdc $written
  set file [open $written]
  set text [read $file]
  close $file
  set references {}
  foreach {-> clock pin} [regexp -all -inline -line -- {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[dict exists $references $clock]} {
      if {[dict get $references $clock pin] ne $pin} {
        result "readback reference $clock $corner" 0 "two reference pins, [dict get $references $clock pin] and $pin"
      }
      continue
    }
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    dict set references $clock [dict create pin $pin port $port early $early late $late]
    puts [format "reference %s %s: %s from port %s, early %.2f ps, late %.2f ps" $clock $corner $pin $port $early $late]
  }

  set file [open $figures_file w]
  puts $file [list references $references groups [group_slacks]]
  close $file
  finish
}

# One instance of the Liberty cell in a wrapper with the level's ports, and
# one reference register on each clock that the database's budgets count
# from. Each register's clock pin is given the arrival of the database's
# reference register, so that the same constraints put the same port
# budgets on the Liberty cell's pins. The register is a cell of its own
# without pin capacitance: a kit flip-flop's clock pin delayed the clock
# port by up to 1.7 ps.
set liberty $::env(READBACK_LIB)
set lef $::env(READBACK_LEF)
set netlist $::env(READBACK_NETLIST)
foreach {name path} [list figures $figures_file Liberty $liberty LEF $lef netlist $netlist] {
  need "readback $name $corner" $path
}
need_corner "readback $corner"
puts "views: $liberty, $lef, $netlist, figures of $figures_file"
set file [open $figures_file]
set database [read $file]
close $file
set references [dict get $database references]

set file [open $netlist]
set text [read $file]
close $file
set start [string first "module $design (" $text]
set end [string first "endmodule" $text $start]
if {$start < 0 || $end < 0} {
  result "readback netlist $corner" 0 "no module $design in $netlist"
  finish
}
set body [string range $text $start $end]
set ports {}
set declarations {}
foreach {line direction} [regexp -all -inline -line {^\s*(input|output|inout)\s.*;} $body] {
  regexp {(\S+);$} $line -> port
  lappend ports $port
  lappend declarations "  [string trim $line]"
}
set connections [lmap port $ports {format ".%s(%s)" $port $port}]
set wrapper $folder/${design}_readback.v
set file [open $wrapper w]
puts $file "module ${design}_readback ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $design u_view ([join $connections {, }]);"
dict for {clock reference} $references {
  puts $file "  readback_reference u_reference_$clock (.CLK([dict get $reference port]));"
}
puts $file "endmodule"
close $file

set reference_lib $folder/readback_reference.lib
set file [open $reference_lib w]
puts $file {library (readback_reference) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  cell (readback_reference) {
    area : 0;
    ff (state, state_inverted) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0;
    }
    pin (D) {
      direction : input;
      capacitance : 0;
    }
  }
}}
close $file
set reference_lef $folder/readback_reference.lef
set file [open $reference_lef w]
puts $file "MACRO readback_reference\n  CLASS CORE ;\n  SIZE 0.054 BY 0.27 ;\n  SITE asap7sc7p5t ;"
foreach pin {CLK D} {
  puts $file "  PIN $pin\n    DIRECTION INPUT ;\n    PORT\n      LAYER M1 ;\n        RECT 0.009 0.1 0.045 0.17 ;\n    END\n  END $pin"
}
puts $file "END readback_reference\nEND LIBRARY"
close $file

set ::env(ADDITIONAL_LEFS) [list $lef $reference_lef]
set ::env(ADDITIONAL_LIBS_$corner) [list $liberty $reference_lib]
set ::clock_tree_built 1
read_libraries
read_verilog $wrapper
link_design ${design}_readback
read_timing_constraints
set_propagated_clock [all_clocks]

# The layout tool times a pin with a set latency as ideal, and input budgets
# then count from the clock's edge, so the arrival is set as a wire delay
# instead. The constraints derate it, so it is found by the secant method.
proc match_arrival {port pin side target} {
  set property [dict get {min arrival_min_rise max arrival_max_rise} $side]
  set points {}
  set assigned $target
  for {set round 0} {$round < 6} {incr round} {
    set_assigned_delay -net -$side -from $port -to $pin $assigned
    set arrival [get_property $pin $property]
    if {abs($arrival - $target) < 0.01} {
      break
    }
    lappend points $assigned $arrival
    if {[llength $points] < 4} {
      set assigned [expr {$assigned + $target - $arrival}]
    } else {
      lassign [lrange $points end-3 end] previous previous_arrival assigned arrival
      set slope [expr {($arrival - $previous_arrival) / ($assigned - $previous)}]
      set assigned [expr {$assigned + ($target - $arrival) / $slope}]
    }
  }
  return $arrival
}

dict for {clock reference} $references {
  set pin [get_pins u_reference_$clock/CLK]
  set port [get_ports [dict get $reference port]]
  set early [match_arrival $port $pin min [dict get $reference early]]
  set late [match_arrival $port $pin max [dict get $reference late]]
  result "readback reference $clock $corner" \
    [expr {abs($early - [dict get $reference early]) < 0.05 && abs($late - [dict get $reference late]) < 0.05}] \
    [format "%.2f and %.2f ps at the wrapper's register, %.2f and %.2f ps at %s" $early $late \
      [dict get $reference early] [dict get $reference late] [dict get $reference pin]]
}

# a Liberty slack better than the database's by more than the tolerance fails
set liberty_figures [group_slacks]
foreach group [dict keys [dict get $database groups]] {
  foreach check {setup hold} {
    lassign [dict get $database groups $group $check] database_slack database_path
    lassign [dict get $liberty_figures $group $check] liberty_slack liberty_path
    set tolerance [dict get $limits readback_$check]
    set name "readback $corner $group $check"
    if {$database_slack eq "" || $liberty_slack eq ""} {
      result $name 0 [format "no timed path in the %s" [expr {$database_slack eq "" ? "database" : "wrapper"}]]
      continue
    }
    set difference [expr {$liberty_slack - $database_slack}]
    result $name [expr {$difference <= $tolerance}] [format \
      "liberty %.1f ps, database %.1f ps, difference %+.1f ps, tolerance %s ps; database path %s to %s" \
      $liberty_slack $database_slack $difference $tolerance {*}$database_path]
  }
}

finish
