source [file join [file dirname [info script]] common.tcl]

load_stage 6_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set scan_masters [lmap {plain scan} $::env(SCAN_FLOP_MAP) {set scan}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# bands of rows, alternately west to east and east to west; the walk starts
# at the end of the region nearer to where the chain comes from
proc serpentine {insts band from} {
  set band [dbu $band]
  set rows {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend rows [list [expr {$y / $band}] $x $inst]
  }
  set rows [lsort -integer -index 1 $rows]
  set rows [lsort -integer -index 0 $rows]
  set lowest [lindex $rows 0 0]
  set highest [lindex $rows end 0]
  set from_y [lindex $from 1]
  if {abs($from_y - $lowest * $band) > abs($from_y - $highest * $band)} {
    set rows [lreverse $rows]
  }
  set order {}
  set row {}
  set current ""
  set flip 0
  foreach item $rows {
    if {[lindex $item 0] ne $current} {
      lappend order {*}[expr {$flip ? [lreverse $row] : $row}]
      set flip [expr {!$flip}]
      set row {}
      set current [lindex $item 0]
    }
    lappend row [lindex $item 2]
  }
  lappend order {*}[expr {$flip ? [lreverse $row] : $row}]
  return $order
}

# scan flops by clock, each clock's flops cut west to east into one share a chain
set clock_order $::env(SCAN_CLOCK_ORDER)
foreach clock $clock_order {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    set clock [lindex [lmap c [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $c}] 0]
    lappend flops($clock) [list [lindex [centre $inst] 0] $inst]
  }
}

# start of each chain: a scan input port, or a partition's scan output and the
# core clock at its pin, which then needs a lockup latch
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[info exists ::env(PARTITION_INSTANCE)]} {
    set per $::env(PARTITION_SCAN_CHAINS)
    set partition [$block findInst $::env(PARTITION_INSTANCE)[expr {$chain / $per}]]
    set pin [$partition findITerm "scan_out\[[expr {$chain % $per}]\]"]
    set start_net($chain) [output_net $pin scan_partition_out_$chain]
    set start_clock($chain) [[$partition findITerm $::env(PARTITION_CLOCK_PIN)] getNet]
    set start_point($chain) [lrange [$pin getAvgXY] 1 2]
  } else {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set start_net($chain) [$port getNet]
    set start_clock($chain) NULL
    set box [$port getBBox]
    set start_point($chain) [list [$box xMin] [$box yMin]]
  }
}

set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net $start_net($chain)
  set clock_net $start_clock($chain)
  set point $start_point($chain)
  set length 0
  foreach clock $clock_order {
    set sorted [lsort -integer -index 0 $flops($clock)]
    set share [expr {double([llength $sorted]) / $chains}]
    set first [expr {round($chain * $share)}]
    set last [expr {round(($chain + 1) * $share) - 1}]
    set segment [lmap item [lrange $sorted $first $last] {lindex $item 1}]
    if {![llength $segment]} {
      continue
    }
    set segment [serpentine $segment $::env(SCAN_BAND_HEIGHT) $point]

    # lockup latch where the chain leaves one clock tree for another; it holds
    # the last bit through the high phase of the clock that launched it
    set first_clock [[[lindex $segment 0] findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [$clock_net getName] ne [$first_clock getName]} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain\_$lockups]
      [$latch findITerm CLK] connect $clock_net
      [$latch findITerm D] connect $net
      set net [output_net [$latch findITerm Q] scan_lockup_net_$chain\_$lockups]
      $latch setLocation {*}$point
      $latch setPlacementStatus PLACED
      incr lockups
    }

    foreach flop $segment {
      [$flop findITerm SI] connect $net
      set net [output_net [$flop findITerm QN] scan_net_[$flop getId]]
      incr length
    }
    set clock_net [[[lindex $segment end] findITerm CLK] getNet]
    set point [centre [lindex $segment end]]
  }

  # the scan output's buffer, or the port itself, takes the chain's last bit
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inputs [lmap iterm [expr {$driver eq "NULL" ? {} : [$driver getITerms]}] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $inputs] == 1} {
    [lindex $inputs 0] connect $net
  } else {
    $port disconnect
    $port connect $net
  }
  puts "scan_stitch: chain $chain, $length flops"
}
puts "scan_stitch: $lockups lockup latches"

# tie cells that held the scan outputs low and now drive nothing
foreach inst [$block getInsts] {
  if {[string match $::env(TIE_CELLS) [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && ($net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]))} {
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}

# scan enable tree: loads grouped by place, a buffer a group at its centre,
# level by level until the port drives no more than the fanout
set root [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
foreach flop [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$flop getMaster] getName]] >= 0} {
    [$flop findITerm SE] connect $root
  }
}
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set fanout $::env(SCAN_ENABLE_FANOUT)
set level 0
while {1} {
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $fanout} {
    break
  }
  set groups [expr {int(ceil(double([llength $loads]) / $fanout))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set placed [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
  set per_column [expr {int(ceil(double([llength $placed]) / $columns))}]
  set count 0
  for {set column 0} {$column < $columns} {incr column} {
    set members [lsort -integer -index 2 [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set start 0} {$start < [llength $members]} {incr start $fanout} {
      set group [lrange $members $start [expr {$start + $fanout - 1}]]
      set name scan_enable_${level}_$count
      set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach item $group {
        lassign $item iterm ix iy
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
      }
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts "scan_stitch: scan enable level $level, $count buffers"
  incr level
}

# the port's weak driver sees one strong buffer beside the pin
set port_buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_ENABLE_ROOT_BUFFER)] scan_enable_root_buffer]
set trunk [odb::dbNet_create $block scan_enable_root]
foreach iterm [$root getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
[$port_buffer findITerm A] connect $root
[$port_buffer findITerm Y] connect $trunk
set box [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getBBox]
$port_buffer setLocation [$box xMin] [$box yMin]
$port_buffer setPlacementStatus PLACED
global_connect

save_stage 7_scan_stitch
