set database $::env(CHECK_ODB)
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

proc pass { message } {
  puts "pass $message"
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc near { a b tolerance } {
  return [expr { abs($a - $b) <= $tolerance }]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# partitions in a row along the south core edge
set partitions {}
set records {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $::env(PARTITION) { lappend partitions [list $inst [um [[$inst getBBox] xMin]]] } \
    $::env(RECORD_SRAM) { lappend records [list $inst [um [[$inst getBBox] xMin]]] }
}
set partitions [lmap entry [lsort -real -index 1 $partitions] { lindex $entry 0 }]
set records [lmap entry [lsort -real -index 1 $records] { lindex $entry 0 }]
set strip_bottom $core_y0
if { [llength $partitions] != 4 } {
  fail "[llength $partitions] instances of $::env(PARTITION), planned 4"
} else {
  set index 0
  set previous ""
  set row_ok 1
  foreach inst $partitions {
    set box [$inst getBBox]
    if { [$inst getName] ne "u_channel$index" } {
      fail "[$inst getName] is partition $index from the west, planned u_channel$index"
      set row_ok 0
    }
    if { [$inst getOrient] ne "R0" || ![$inst isFixed] } {
      fail "[$inst getName] is [$inst getOrient] and [expr { [$inst isFixed] ? "fixed" : "not fixed" }], planned R0 and fixed"
      set row_ok 0
    }
    if { ![near [um [$box yMin]] $core_y0 0.01] } {
      fail [format "%s at y %.2f, not on the south core edge %.2f" [$inst getName] [um [$box yMin]] $core_y0]
      set row_ok 0
    }
    if { $previous ne "" } {
      set channel [um [expr { [$box xMin] - [[$previous getBBox] xMax] }]]
      if { $channel <= 0.0 || $channel > $::env(PARTITION_CHANNEL) + 0.001 } {
        fail [format "channel between %s and %s is %.2f um, planned at most %s" [$previous getName] \
          [$inst getName] $channel $::env(PARTITION_CHANNEL)]
        set row_ok 0
      }
    }
    set strip_bottom [expr { max($strip_bottom, [um [$box yMax]]) }]
    set previous $inst
    incr index
  }
  if { ![near [um [[[lindex $partitions 0] getBBox] xMin]] $core_x0 0.01]
       || ![near [um [[[lindex $partitions end] getBBox] xMax]] $core_x1 0.01] } {
    fail "the partition row does not span the core from west to east"
    set row_ok 0
  }
  if { $row_ok } {
    pass [format "partitions u_channel0 to u_channel3 in a row on the south core edge, channels of %.2f um" \
      [um [expr { [[[lindex $partitions 1] getBBox] xMin] - [[[lindex $partitions 0] getBBox] xMax] }]]]
  }
}

# each partition's signal pins face north into the strip
set south_facing 0
foreach inst $partitions {
  set top [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [[$iterm getBBox] yMax] != $top } {
      incr south_facing
    }
  }
}
if { $south_facing } {
  fail "$south_facing partition signal pins are not on the north edge of their partition"
} else {
  pass "every partition signal pin faces north into the strip"
}

# strip and record macros
set strip_height [expr { $core_y1 - $strip_bottom }]
if { [llength $records] != 2 } {
  fail "[llength $records] instances of $::env(RECORD_SRAM), planned 2"
} else {
  set record_ok 1
  foreach inst $records {
    set box [$inst getBBox]
    if { [$inst getOrient] ne "R0" || ![$inst isFixed] } {
      fail "[$inst getName] is [$inst getOrient], planned R0 (pins south) and fixed"
      set record_ok 0
    }
    if { ![near [um [$box yMax]] $core_y1 0.01] } {
      fail [format "%s top at y %.2f, not flush with the north core edge %.2f" [$inst getName] [um [$box yMax]] $core_y1]
      set record_ok 0
    }
    if { [um [$box yMin]] - $::env(RECORD_HALO_SOUTH) < $strip_bottom } {
      fail "[$inst getName] and its keep-out reach below the strip"
      set record_ok 0
    }
  }
  foreach inst $records index $::env(RECORD_CHANNELS) {
    set box [$inst getBBox]
    set west [lindex $partitions $index]
    set east [lindex $partitions [expr { $index + 1 }]]
    if { $west eq "" || $east eq "" } {
      fail "[$inst getName] is planned over channel $index, which does not exist"
      set record_ok 0
      continue
    }
    if { [$box xMin] > [[$west getBBox] xMax] || [$box xMax] < [[$east getBBox] xMin] } {
      fail [format "%s at x %.2f to %.2f does not span the channel east of %s" [$inst getName] \
        [um [$box xMin]] [um [$box xMax]] [$west getName]]
      set record_ok 0
    }
  }
  if { $record_ok } {
    pass "record macros flush with the north core edge, R0, over channels $::env(RECORD_CHANNELS)"
  }
}
pass [format "die %.2f x %.2f um, core %.2f x %.2f um, strip %.2f um above y %.2f" $die_width $die_height \
  [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }] $strip_height $strip_bottom]

# utilization of the rows and overlaps
set macros [concat $partitions $records]
set cell_area 0.0
set intruders 0
set keepouts {}
foreach inst $records {
  set box [$inst getBBox]
  lappend keepouts [list [expr { [um [$box xMin]] - $::env(RECORD_HALO_X) }] \
    [expr { [um [$box yMin]] - $::env(RECORD_HALO_SOUTH) }] [expr { [um [$box xMax]] + $::env(RECORD_HALO_X) }] \
    [um [$box yMax]] [$inst getName]]
}
set previous ""
foreach inst $partitions {
  set box [$inst getBBox]
  lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
  if { $previous ne "" } {
    lappend keepouts [list [um [[$previous getBBox] xMax]] [um [$box yMin]] [um [$box xMin]] [um [$box yMax]] \
      "the channel west of [$inst getName]"]
  }
  set previous $inst
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr { $cell_area + [um [$box getDX]] * [um [$box getDY]] }]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1 name
    if { [um [$box xMin]] < $kx1 - 0.001 && $kx0 < [um [$box xMax]] - 0.001 &&
         [um [$box yMin]] < $ky1 - 0.001 && $ky0 < [um [$box yMax]] - 0.001 } {
      if { $intruders < 5 } {
        fail "[$inst getName] lies on $name or its keep-out"
      }
      incr intruders
    }
  }
}
if { !$intruders } {
  pass "no cell on a macro, in a record macro keep-out or in a channel between partitions"
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [um [$box dx]] * [um [$box dy]] }]
}
set utilization [expr { 100.0 * $cell_area / $row_area }]
if { $utilization > 100.0 * $::env(PLACE_DENSITY) } {
  fail [format "utilization of the rows %.1f%%, above the placement density %s" $utilization $::env(PLACE_DENSITY)]
} else {
  pass [format "utilization of the rows %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" $utilization $cell_area $row_area]
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  if { [$a xMin] < [$core xMin] || [$a yMin] < [$core yMin] || [$a xMax] > [$core xMax] || [$a yMax] > [$core yMax] } {
    fail "[[lindex $macros $i] getName] leaves the core"
  }
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# pin sides
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { [string match adc_* $name] } {
    set side west
  } elseif { [string match stream_* $name] } {
    set side east
  } else {
    set side north
  }
  set pins [$bterm getBPins]
  if { ![llength $pins] } {
    fail "port $name has no pin"
    incr misplaced
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      switch $side {
        west { set ok [expr { $x0 == 0.0 && $layer eq $::env(SIDE_PIN_LAYER) && $y0 >= $strip_bottom }] }
        east { set ok [expr { [near $x1 $die_width 0.001] && $layer eq $::env(SIDE_PIN_LAYER) && $y0 >= $strip_bottom }] }
        north { set ok [expr { [near $y1 $die_height 0.001] && $layer eq $::env(NORTH_PIN_LAYER) }] }
      }
      if { !$ok } {
        if { $misplaced < 5 } {
          fail [format "pin %s at %.2f %.2f on %s, planned on the %s edge" $name $x0 $y0 $layer $side]
        }
        incr misplaced
      }
    }
  }
}
if { !$misplaced } {
  pass "adc pins on the west edge and stream pins on the east edge in the strip, all others on the north edge"
}
set covered {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    foreach inst $records {
      set macro [$inst getBBox]
      if { [um [$box yMin]] >= [um [$macro yMax]] && $x >= [um [$macro xMin]] - $::env(RECORD_HALO_X)
           && $x <= [um [$macro xMax]] + $::env(RECORD_HALO_X) } {
        lappend covered [$bterm getName]
      }
    }
  }
}
if { [llength $covered] } {
  fail "[llength $covered] north pins stand over a record macro ([lrange $covered 0 4])"
} else {
  pass "no north pin stands over a record macro"
}

# routing layers
if { $::env(MIN_ROUTING_LAYER) ni {Metal1 Metal2} || $::env(MAX_ROUTING_LAYER) ne "Metal5" } {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned Metal1 to Metal5"
} else {
  pass "signals routed on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# power grid
# TopMetal1 over a partition is the partition's own, and the top's straps
# there are TopMetal2 only.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    fail "no supply net $name"
    continue
  }
  set straps {}
  set over_partition 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict incr straps $layer
      if { $layer eq "TopMetal1" } {
        foreach inst $partitions {
          set p [$inst getBBox]
          if { [$box xMin] < [$p xMax] && [$p xMin] < [$box xMax] && [$box yMin] < [$p yMax] && [$p yMin] < [$box yMax] } {
            incr over_partition
          }
        }
      }
    }
  }
  foreach layer {TopMetal1 TopMetal2} {
    if { ![dict exists $straps $layer] } {
      fail "$name has no straps on $layer"
    }
  }
  if { $over_partition } {
    fail "$over_partition TopMetal1 straps of $name cross a partition"
  } else {
    pass "$name straps on TopMetal1 in the strip and channels, TopMetal2 across the die"
  }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_supplies
    }
  }
}
if { $open_supplies } {
  fail "$open_supplies supply pins of cells and macros are unconnected"
} else {
  pass "every supply pin of every cell and macro is connected"
}

# supply taps
set taps_file [file join [file dirname $database] supply_taps.txt]
if { ![file exists $taps_file] } {
  fail "no supply tap list beside the database"
} else {
  set channel [open $taps_file]
  set taps [split [string trim [read $channel]] \n]
  close $channel
  set tap_ok [expr { [llength $taps] == 12 }]
  if { !$tap_ok } {
    fail "[llength $taps] supply taps, planned 12"
  }
  foreach tap $taps {
    lassign $tap name layer x y
    set on_wire 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq $layer && [um [$box xMin]] <= $x && $x <= [um [$box xMax]]
             && [um [$box yMin]] <= $y && $y <= [um [$box yMax]] } {
          set on_wire 1
        }
      }
    }
    set fraction [expr { $x / $die_width }]
    set near_fraction [expr { [near $fraction [expr { 1 / 6.0 }] 0.02] || [near $fraction 0.5 0.02] || [near $fraction [expr { 5 / 6.0 }] 0.02] }]
    set near_edge [expr { $y < 0.1 * $die_height || $y > 0.9 * $die_height }]
    if { $layer ne "TopMetal2" || !$on_wire || !$near_fraction || !$near_edge } {
      fail "tap $tap is not on a $name TopMetal2 strap at the north or south edge near 1/6, 1/2 or 5/6 of the width"
      set tap_ok 0
    }
  }
  if { $tap_ok } {
    pass "12 supply taps on TopMetal2 straps of their rails at the north and south edges"
  }
}


# scan chains
# Each chain is followed from its scan input through buffers, the partitions
# (from each one's scan input to its scan output) and the top's scan flops.
proc is_scan_flop { inst } {
  set master [$inst getMaster]
  return [expr { [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" }]
}

proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc successors { net } {
  set found {}
  set queue [list $net]
  set seen {}
  while { [llength $queue] } {
    set queue [lassign $queue current]
    if { [dict exists $seen [$current getId]] } {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [[$inst getMaster] getName] eq $::env(PARTITION) && [string match scan_in* $pin] } {
        lappend found [list partition $inst $pin]
      } elseif { [is_scan_flop $inst] && $pin eq "SCD" } {
        lappend found [list flop $inst]
      } elseif { [is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 40 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          if { [$driver findITerm $pin] ne "NULL" } {
            set next [[$driver findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set chained {}
set lengths {}
set chain_failures $failures
for { set chain 0 } { $chain <= $::env(PARTITION_CHAINS) } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    fail "no scan input $chain"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last NULL
  set ending ""
  set visited {}
  set clocks {}
  while { 1 } {
    set next [successors $net]
    if { [llength $next] != 1 } {
      fail "chain $chain forks or breaks after [expr { $last eq "NULL" ? "its input" : [$last getName] }]: [llength $next] successors"
      break
    }
    lassign [lindex $next 0] kind item pin
    if { $kind eq "port" } {
      set ending $item
      break
    }
    if { $kind eq "partition" } {
      if { $pin ne "scan_in\[$chain\]" || $length } {
        fail "chain $chain enters [$item getName] at $pin after $length top flops"
        break
      }
      lappend visited [$item getName]
      set net [[$item findITerm "scan_out\[$chain\]"] getNet]
      continue
    }
    if { [dict exists $chained [$item getId]] } {
      fail "chain $chain loops at [$item getName]"
      break
    }
    dict set chained [$item getId] $chain
    dict set clocks [clock_port $item] 1
    incr length
    set last $item
    set net [[$item findITerm Q] getNet]
  }
  set planned [expr { $chain < $::env(PARTITION_CHAINS) ? [lmap inst $partitions { $inst getName }] : {} }]
  if { $visited ne $planned } {
    fail "chain $chain passes partitions {$visited}, planned {$planned}"
  }
  set clock [expr { $chain < $::env(PARTITION_CHAINS) ? "clk" : "ring_clk" }]
  if { $length && [dict keys $clocks] ne $clock } {
    fail "chain $chain holds flops on [dict keys $clocks], planned $clock only"
  }
  if { $ending ne "scan_out\[$chain\]" } {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  if { $last ne "NULL" } {
    set loads {}
    foreach iterm [[[$last findITerm Q] getNet] getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" && ![is_buffer [$iterm getInst]] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D" } {
      fail "chain $chain ends on [$last getName], which feeds one flop only and may start a synchronizer"
    }
  }
  lappend lengths $length
}
set main_lengths [lrange $lengths 0 end-1]
if { [llength $main_lengths] == $::env(PARTITION_CHAINS) } {
  set spread [expr { [tcl::mathfunc::max {*}$main_lengths] - [tcl::mathfunc::min {*}$main_lengths] }]
  if { $spread > 1 } {
    fail "top flops on chains 0 to 3: $main_lengths, differing by $spread"
  } elseif { $failures == $chain_failures } {
    pass "chains 0 to 3 pass u_channel0 to u_channel3 and then $main_lengths top flops on clk, chain 4 holds [lindex $lengths end] on ring_clk"
  }
}

set scan_flops 0
set unchained 0
set enable_nets [list [[[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet] getId]]
set queue [list [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
while { [llength $queue] } {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_buffer $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getId] ni $enable_nets } {
          lappend enable_nets [[$output getNet] getId]
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set open_enables 0
foreach inst [$block getInsts] {
  set pin ""
  if { [[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) } {
    set pin SCE
  } elseif { [is_scan_flop $inst] } {
    set pin SCE
    incr scan_flops
    if { ![dict exists $chained [$inst getId]] } {
      incr unchained
    }
  } elseif { [[$inst getMaster] getName] eq $::env(PARTITION) } {
    set pin scan_en
  }
  if { $pin ne "" } {
    set enable [[$inst findITerm $pin] getNet]
    if { $enable eq "NULL" || [$enable getId] ni $enable_nets } {
      incr open_enables
    }
  }
}
if { $unchained } {
  fail "$unchained of $scan_flops scan flops are in no chain"
}
if { $open_enables } {
  fail "$open_enables scan flops, clock gates or partitions have no scan enable from $::env(SCAN_ENABLE_PORT)"
} else {
  pass "$::env(SCAN_ENABLE_PORT) reaches every scan flop, clock gate and partition"
}

if { $failures } {
  puts "check_floorplan: $failures failures in $database"
  exit 1
}
puts "check_floorplan: all targets met in $database"
