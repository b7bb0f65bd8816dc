source [file join [file dirname [info script]] common.tcl]

set stage $::env(CHECK_STAGE)
set faults {}

read_libraries
read_db $place_dir/$stage.odb

# constraints that match nothing
with_output_to_variable constraint_log { read_timing_constraints }
foreach line [split $constraint_log "\n"] {
  if {[regexp {not found|matches no|no (ports|pins|cells|nets|clocks) match} $line]} {
    lappend faults "constraint: $line"
  }
}

# unconstrained and unclocked endpoints
with_output_to_variable setup_log { check_setup -verbose }
puts $setup_log
foreach line [split $setup_log "\n"] {
  if {[regexp -nocase {unconstrained endpoint|no clock|unclocked|combinational loop|multiple clocks} $line]} {
    lappend faults "timing: $line"
  }
}

# macros inside the core, on the grid, apart, in a legal orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    lappend faults "macro: $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro: $name is off the [um $grid] um grid"
  }
  if {[$macro getOrient] ni $::env(MACRO_ORIENTATIONS)} {
    lappend faults "macro: $name has orientation [$macro getOrient]"
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {[$first getName] < [$second getName] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macro: [$first getName] overlaps [$second getName]"
    }
  }
}

# every supply pin on a supply net, each net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply: $net $message"
  }
}

foreach fault [lrange $faults 0 49] {
  puts "FAULT $fault"
}
puts "checks of $stage: [llength $faults] faults"
if {[llength $faults]} {
  exit 1
}
