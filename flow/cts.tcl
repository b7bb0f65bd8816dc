source [file join [file dirname [info script]] common.tcl]

set corners $::env(TREE_CORNERS)
set aim_corner $::env(TREE_AIM_CORNER)
load_stage 8_detail_place $corners
set block [ord::get_db_block]

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {[llength $cell] && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the first cells behind a net that are not buffers
proc cells_behind {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend cells {*}[cells_behind [output_net $inst]]
    } else {
      lappend cells $inst
    }
  }
  return $cells
}

proc is_clock_gate {inst} {
  return [get_property [get_cells [$inst getName]] is_clock_gate]
}

# root multiplexers and root gates, found from the clock ports; partitions
# behind a root are sinks of their own
set root_muxes {}
set gates {}
set gates_of_port {}
foreach port $::env(TREE_ROOT_PORTS) {
  foreach inst [cells_behind [[$block findBTerm $port] getNet]] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_clock_gate $inst]} {
      dict lappend gates_of_port $port $inst
      continue
    }
    if {[get_property [get_cells [$inst getName]] is_sequential]} {
      continue
    }
    lappend root_muxes $inst
    foreach gate [cells_behind [output_net $inst]] {
      if {![[$gate getMaster] isBlock] && [is_clock_gate $gate]} {
        dict lappend gates_of_port $port $gate
      }
    }
  }
  lappend gates {*}[dict get $gates_of_port $port]
}
set branch_of_net {}
foreach gate $gates {
  dict set branch_of_net [[output_net $gate] getName] [$gate getName]
}
puts "cts: root multiplexers [lmap mux $root_muxes {$mux getName}], gates [dict values $branch_of_net]"

# The placer drew the quad's rxq root towards its enables at the north edge,
# far from rxq_clk and from every rxq register, and the top's core root to
# test_mode on the west edge, 200 um from the east end of its tree. Move the
# multiplexer and its gates to the pin: just above the capture band where
# there is one, else into the core beside the pin.
set band_top 0
foreach region [$block getRegions] {
  if {[string match $::env(CAPTURE_REGIONS) [$region getName]]} {
    foreach box [$region getBoundaries] {
      set band_top [expr {max($band_top, [$box yMax])}]
    }
  }
}
set core [$block getCoreArea]
foreach port $::env(TREE_MOVED_ROOTS) {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach inst [concat [cells_behind [[$block findBTerm $port] getNet]] [dict get $gates_of_port $port]] {
    set y $band_top
    if {$band_top == 0} {
      set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    }
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }
}

# The moved root multiplexer left the test clock's arm 120 um from its pin,
# and repair before the tree strung small buffers along it and along the
# wires to the partitions' pins, 570 ps to the far partition at SS. In
# shift, the derates on the arm are not taken back against an input's
# reference register, which cost rec_ready its hold, and the far
# partition's rxq side took the shift clock so late that PIPE hold in shift
# missed by 18 ps in the flat reading. The small buffers are taken out, and
# one strong buffer at the pin drives the arm and the partitions' pins. The
# buffer and its net are kept from the later repair, which strung seven
# buffers along them again, 560 ps to the far partition's pin at SS.
foreach port $::env(TREE_TEST_CLOCK_PORTS) {
  set test_buffers {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend test_buffers [[$iterm getInst] getName]
        lappend queue [output_net [$iterm getInst]]
      }
    }
  }
  if {[llength $test_buffers]} {
    remove_buffers {*}$test_buffers
    puts "cts: removed [llength $test_buffers] buffers behind $port"
  }
}
foreach port $::env(TREE_TEST_CLOCK_PORTS) {
  set port_net [[$block findBTerm $port] getNet]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  set name [string map {. _} $port]_root
  set driver [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $driver setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $port_net
  [$driver findITerm Y] connect $net
  foreach iterm [$port_net getITerms] {
    if {[lsearch -exact $root_muxes [$iterm getInst]] >= 0 || [[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  $driver setDoNotTouch 1
  $net setDoNotTouch 1
}

# The root gates take the clock long before the registers, while the scan
# enable's budget counts from the registers' mean arrival; behind the scan
# enable's own tree it missed the core free gate by 20 ps. Each gate gets its
# own cell from the port: scan_en on SE, and ~scan_en on a free gate's ENA.
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
foreach gate $gates {
  foreach {pin master} [list SE $::env(ROOT_ENABLE_BUFFER) ENA $::env(ROOT_ENABLE_INVERTER)] {
    set iterm [$gate findITerm $pin]
    set sources [get_fanin -to [sta_pin $iterm] -startpoints_only]
    if {$pin eq "ENA" && [lmap source $sources {get_full_name $source}] ne [list $::env(SCAN_ENABLE_PORT)]} {
      continue
    }
    set name [string map {. _} [$gate getName]]_[string tolower $pin]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_driver]
    set net [odb::dbNet_create $block $name]
    $driver setLocation {*}[$gate getLocation]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $scan_enable
    [$driver findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
  }
}

# repair may not shrink these drivers, which are sized for the long wire
foreach gate $gates {
  foreach pin {SE ENA} {
    set driver [$block findInst [string map {. _} [$gate getName]]_[string tolower $pin]_driver]
    if {$driver ne "NULL"} {
      $driver setDoNotTouch 1
    }
  }
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# Take the memories' clock pins and the capture band off the clock before
# the tree: the tree builder would clock the memories on a macro tree of their
# own and balance the band with the rest. Both are hung on the register tree
# once it stands, or the memories get a tree of their own.
proc hold_off {inst kind} {
  upvar held held branch_of_net branch_of_net
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $branch_of_net [$net getName]]} {
      lappend held [list $kind $iterm [$net getName]]
      $iterm disconnect
    }
  }
}

set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TREE_MEMORY)} {
    hold_off $inst memory
  }
}
set pipe_ports {}
foreach {bus width} $::env(TREE_CAPTURE_BUSES) {
  lappend pipe_ports {*}[get_ports $bus*]
}
if {[llength $pipe_ports]} {
  foreach register [get_fanout -from $pipe_ports -endpoints_only -only_cells] {
    if {[get_full_name $register] ne ""} {
      hold_off [$block findInst [get_full_name $register]] capture
    }
  }
}

# The lockup latches pass scan data only, and a latch open on the low phase
# hands its bit on half a period after the edge, so it need not share the
# partitions' clock. Where a gate is named for them, they leave the
# partitions' pin net, on which the tree clocked them ahead of every
# flip-flop, and hang on that gate's branch at its registers' arrival.
if {[info exists ::env(TREE_LOCKUP_GATE)]} {
  set lockup_root [[output_net [$block findInst $::env(TREE_LOCKUP_GATE)]] getName]
  # found by their function, since repair resized some of them (DLLx2)
  set lockup_function [regsub {x\d+_ASAP7_75t_\w+$} $::env(SCAN_LOCKUP_CELL) {}]
  foreach inst [$block getInsts] {
    if {[string match ${lockup_function}x* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      lappend held [list lockup $iterm $lockup_root]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $held] clock pins held off the tree"

# The constraints find the root multiplexer by its kit cell, and every root
# gate is the same ICG so that the branches match: neither the tree
# builder nor repair may resize or move them.
foreach inst [concat $root_muxes $gates] {
  $inst setDoNotTouch 1
}

# register trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}[tree_options $::env(CTS_MAX_SKEW)]

# Where memory trees are set, the memories of each branch get a tree of
# their own, built once the registers' tree stands and started at the
# branch's gate. Hung singly from the gated branch's upper nets, up to 160 um
# away, the top's queue memories put their wire on those nets after the tree
# was balanced, and every register below them came 27 ps late at SS.
set memory_trees {}
if {[info exists ::env(TREE_MEMORY_TREES)] && $::env(TREE_MEMORY_TREES)} {
  foreach entry [lsearch -all -inline -index 0 $held memory] {
    lassign $entry kind iterm root
    if {![dict exists $memory_trees $root]} {
      set gate_output [$block findNet $root]
      set name clock_memories_[dict size $memory_trees]
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      foreach term [$gate_output getITerms] {
        if {[$term isOutputSignal]} {
          $driver setLocation {*}[[$term getInst] getLocation]
        }
      }
      $driver setPlacementStatus PLACED
      [$driver findITerm A] connect $gate_output
      [$driver findITerm Y] connect $net
      dict set memory_trees $root $name
    }
    $iterm connect [$block findNet [dict get $memory_trees $root]]
  }
  set memory_roots {}
  dict for {root name} $memory_trees {
    clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -clk_nets $name \
      {*}[tree_options $::env(CTS_MAX_SKEW)]

    # where the tree builder put a root buffer of its own behind this one,
    # that one starts at the gate
    set loads {}
    foreach term [[$block findNet $name] getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [$term getInst]
      }
    }
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
      remove_buffers ${name}_buffer
      dict set memory_roots $root [[lindex $loads 0] getName]
    } else {
      dict set memory_roots $root ${name}_buffer
    }
  }
}

# A port listed here feeds one partition pin straight above it. The tree
# builder still gave it a root buffer, which found its first free row beyond
# the partition and came 130 ps late at the pin, all of it PIPE hold at the
# top: take such buffers out again.
set direct_buffers {}
foreach port $::env(TREE_DIRECT_PORTS) {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend direct_buffers [[$iterm getInst] getName]
        lappend queue [output_net [$iterm getInst]]
      }
    }
  }
}
if {[llength $direct_buffers]} {
  remove_buffers {*}$direct_buffers
  puts "cts: removed [llength $direct_buffers] buffers behind $::env(TREE_DIRECT_PORTS)"
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
estimate_parasitics -placement

# rising arrival at a pin, midway between early and late
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc mean_arrival {iterms corner} {
  set times {}
  foreach iterm $iterms {
    set time [arrival [sta_pin $iterm] $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
}

# nets of a branch's tree with the arrival at their drivers, and its sinks
proc walk_branch {root corner} {
  set nets {}
  set sinks {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend nets [list $net [$iterm getInst] [arrival [sta_pin $iterm] $corner]]
      } elseif {[is_buffer [$iterm getInst]]} {
        lappend queue [output_net [$iterm getInst]]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

# The tree net that reaches the aim, counting the wire to the point: the
# latest one nearby that is not late, else the latest such one further off,
# else the one nearby nearest the aim. Only the tree's own buffers feed: a
# root gate is an x2 cell, and a few more loads on it slowed its whole branch
# by 100 ps. Other hung pins' buffers are left out, so that each hang stays
# one branch of the tree.
proc nearest_net {nets aim x y} {
  set nearest ""
  set early {}
  foreach entry $nets {
    lassign $entry net driver time
    if {$time eq "" || ![is_buffer $driver] || [string match clock_* [$driver getName]]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
    if {$distance > $::env(CLOCK_HANG_FAR_DISTANCE)} {
      continue
    }
    set time [expr {$time + $::env(CLOCK_WIRE_DELAY) * $distance}]
    set near [expr {$distance <= $::env(CLOCK_HANG_DISTANCE)}]
    if {$time <= $aim} {
      set reach [expr {$near ? "near" : "far"}]
      if {![dict exists $early $reach] || $time > [lindex [dict get $early $reach] 1]} {
        dict set early $reach [list $net $time]
      }
    }
    if {$near && ($nearest eq "" || abs($time - $aim) < $nearest_cost)} {
      set nearest $net
      set nearest_cost [expr {abs($time - $aim)}]
    }
  }
  foreach reach {near far} {
    if {[dict exists $early $reach]} {
      return [lindex [dict get $early $reach] 0]
    }
  }
  return $nearest
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# one small buffer ahead of a hang buffer, between it and its feed
proc add_pad {buffer name} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HANG_PAD_BUFFER)] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $pad setLocation {*}[$buffer getLocation]
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $feed
  [$pad findITerm Y] connect $net
  $input disconnect
  $input connect $net
  return $pad
}

proc remove_pad {buffer pad} {
  set input [$buffer findITerm A]
  set net [$input getNet]
  set feed [[$pad findITerm A] getNet]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}

# Small buffers ahead of a buffer that drives clock pins bring them up to
# their aim; returns how many and the arrival reached.
proc pad_to_aim {name buffer iterms aim corner} {
  set reached [mean_arrival $iterms $corner]
  set pads 0
  while {$pads < $::env(HANG_PAD_LIMIT) && $reached < $aim - $::env(HANG_TOLERANCE)} {
    set pad [add_pad $buffer ${name}_pad[incr pads]]
    estimate_parasitics -placement
    set padded [mean_arrival $iterms $corner]
    if {abs($padded - $aim) >= abs($reached - $aim)} {
      remove_pad $buffer $pad
      incr pads -1
      estimate_parasitics -placement
      break
    }
    set reached $padded
  }
  return [list $pads $reached]
}

# Hang clock pins on a buffer of their own, fed from the tree net that brings
# them nearest the aim without passing it; the second try corrects the
# buffer's delay by what the first one showed. The tree has few levels, so
# the best net can still come tens of picoseconds early: pads then make up
# the rest. The buffer keeps their load off the tree.
proc hang {name iterms nets aim corner master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  lassign [centre_of $iterms] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }

  # a second try one net earlier, where the buffer and its wire took longer
  # than allowed for; pads can only make up for a feed that comes early
  set target [expr {$aim - $::env(HANG_BUFFER_DELAY)}]
  set feed ""
  foreach try {1 2} {
    set candidate [nearest_net $nets $target $x $y]
    if {$candidate eq "" || $candidate eq $feed} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrived [mean_arrival $iterms $corner]
    if {$feed ne "" && max($arrived - $aim, 0) >= max($reached - $aim, 0)} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      estimate_parasitics -placement
      break
    }
    set feed $candidate
    set reached $arrived
    if {$reached <= $aim + $::env(HANG_TOLERANCE)} {
      break
    }
    set target [expr {$target - ($reached - $aim)}]
  }

  lassign [pad_to_aim $name $buffer $iterms $aim $corner] pads reached
  puts [format "cts: %s, %d pins from %s with %d pads, %.1f ps at %s against an aim of %.1f" $name \
    [llength $iterms] [$feed getName] $pads $reached $corner $aim]
}

# Memory clock pins lead the registers that launch into them by a set time
# at the fast corner, so that their 50 ps of hold comes from the tree and not
# from buffers on every input.
proc launch_aim {iterms sinks corner} {
  set block [ord::get_db_block]
  set inputs {}
  foreach iterm $iterms {
    foreach term [[$iterm getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [sta_pin $term]
      }
    }
  }
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL"} {
      set launching_inst([$inst getName]) 1
    }
  }
  set launching [lmap sink $sinks {expr {[info exists launching_inst([[$sink getInst] getName])] ? $sink : [continue]}}]
  return [expr {[mean_arrival $launching $corner] - $::env(MEMORY_CLOCK_LEAD)}]
}

set memory_count 0
foreach entry [lsearch -all -inline -index 0 $held memory] {
  lassign $entry kind iterm root
  if {[dict exists $memory_trees $root]} {
    continue
  }
  lassign [walk_branch [$block findNet $root] $aim_corner] nets sinks
  set aim [launch_aim [list $iterm] $sinks $aim_corner]
  hang clock_memory[incr memory_count]_[[$iterm getMTerm] getName] [list $iterm] $nets $aim $aim_corner \
    $::env(MEMORY_HANG_BUFFER)
}

# a memory tree starts at its gate, and pads at its root make up the rest of
# the lead
dict for {root name} $memory_trees {
  lassign [walk_branch [$block findNet $root] $aim_corner] nets sinks
  set pins [lsearch -all -inline -index 0 $held memory]
  set pins [lmap entry $pins {expr {[lindex $entry 2] eq $root ? [lindex $entry 1] : [continue]}}]
  set aim [launch_aim $pins $sinks $aim_corner]
  set tree_root [$block findInst [dict get $memory_roots $root]]
  lassign [pad_to_aim $name $tree_root $pins $aim $aim_corner] pads reached
  puts [format "cts: %s, %d pins from %s with %d pads, %.1f ps at %s against an aim of %.1f" $name \
    [llength $pins] $root $pads $reached $aim_corner $aim]
}

# The capture band takes the shortest rxq branch, one buffer a lane.
set lanes {}
foreach entry [lsearch -all -inline -index 0 $held capture] {
  lassign $entry kind iterm root
  set group [[$iterm getInst] getGroup]
  dict lappend lanes [expr {$group eq "NULL" ? "capture" : [$group getName]}] $iterm
  set capture_root $root
}
if {[dict size $lanes]} {
  lassign [walk_branch [$block findNet $capture_root] $aim_corner] nets sinks
  set aim [expr {[mean_arrival $sinks $aim_corner] - $::env(CAPTURE_CLOCK_LEAD)}]
  dict for {lane iterms} $lanes {
    hang clock_$lane $iterms $nets $aim $aim_corner $::env(HANG_BUFFER)
  }
}

# Lockup latches, one buffer each: the latches behind one partition stand
# beside the first top flip-flop of their chains, far apart, and one buffer
# for them all spread them over 138 ps at SS.
set sources {}
foreach entry [lsearch -all -inline -index 0 $held lockup] {
  lassign $entry kind iterm root
  dict lappend sources [[$iterm getInst] getName] $iterm
  set lockup_root $root
}
if {[dict size $sources]} {
  set corner $::env(TREE_LOCKUP_CORNER)
  lassign [walk_branch [$block findNet $lockup_root] $corner] nets sinks
  set aim [mean_arrival $sinks $corner]
  dict for {source iterms} $sources {
    hang clock_lockup_$source $iterms $nets $aim $corner $::env(LOCKUP_HANG_BUFFER)
  }
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# port budgets follow the tree from here on
set ::clock_tree_built 1
estimate_parasitics -placement
set modes $::env(REPAIR_MODES)
read_timing_constraints $modes
set scenes [mode_scenes $corners $modes]
report_clock_trees $corners
report_corner_slack $scenes

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The platform's *xp* bar also takes the kit's hold buffers (HB*): free them
# for hold repair alone.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set before [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
report_added_cells "cts: hold repair" $before

detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement -verbose

estimate_parasitics -placement
report_clock_trees $corners
report_corner_slack $scenes
report_cell_mix
report_stage_timing 9_cts

save_stage 9_cts
