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
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# utilization and outline
# Repair and port buffers may add up to eight points after the floorplan.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { [$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match *fill* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
set planned $::env(CORE_UTILIZATION)
set ratio [expr { $core_width / $core_height }]
if { $utilization < $planned - 1.0 || $utilization > $planned + 8.0 } {
  fail [format "utilization %.1f%%, planned %.0f%%" $utilization $planned]
} else {
  pass [format "utilization %.1f%%, planned %.0f%%" $utilization $planned]
}
if { ![near $ratio $::env(CORE_ASPECT_RATIO) 0.03] } {
  fail [format "core %.1f x %.1f um is %.2f:1, planned %.2f:1" $core_width $core_height $ratio $::env(CORE_ASPECT_RATIO)]
} else {
  pass [format "core %.1f x %.1f um, %.2f:1" $core_width $core_height $ratio]
}

# macros in the south strip
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
set boxes {}
foreach { master_name planned_channel } [list $::env(COEF_SRAM) $::env(COEF_CHANNEL) $::env(RECORD_SRAM) $::env(RECORD_CHANNEL)] {
  set stack {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq $master_name } {
      set box [$inst getBBox]
      lappend stack [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set stack [lsort -real -index 2 $stack]
  if { [llength $stack] != 2 } {
    fail "[llength $stack] instances of $master_name, planned 2"
    continue
  }
  lassign [lindex $stack 0] lower lower_x0 lower_y0 lower_x1 lower_y1
  lassign [lindex $stack 1] upper upper_x0 upper_y0 upper_x1 upper_y1
  foreach inst [list $lower $upper] {
    if { [$inst getOrient] ne $::env(MACRO_ORIENTATION) } {
      fail "[$inst getName] is $master_name in [$inst getOrient], planned $::env(MACRO_ORIENTATION) (pins north)"
    }
    if { ![$inst isFixed] } {
      fail "[$inst getName] is not fixed"
    }
  }
  if { ![near $lower_y0 [um [$core yMin]] 0.01] } {
    fail [format "lower %s at y %.2f, not flush with the south core edge %.2f" $master_name $lower_y0 [um [$core yMin]]]
  }
  if { ![near $lower_x0 $upper_x0 0.01] } {
    fail "the $master_name pair is not stacked"
  }
  set channel [expr { $upper_y0 - $lower_y1 }]
  if { ![near $channel $planned_channel 4.0] } {
    fail [format "channel under the upper %s is %.1f um, planned %s" $master_name $channel $planned_channel]
  } else {
    pass [format "%s pair stacked at x %.2f, channel %.1f um, %s" $master_name $lower_x0 $channel $::env(MACRO_ORIENTATION)]
  }
  lappend boxes $master_name [list $lower_x0 $lower_y0 $lower_x1 $upper_y1]
}
if { [llength $boxes] == 4 } {
  set coef [dict get $boxes $::env(COEF_SRAM)]
  set record [dict get $boxes $::env(RECORD_SRAM)]
  if { ![near [lindex $coef 0] [um [$core xMin]] 0.01] } {
    fail "the coefficient stack is not at the west end of the core"
  }
  set exit [expr { [lindex $record 0] - [lindex $coef 2] - 2 * $halo_x }]
  if { $exit < $::env(MACRO_EXIT) - 1.0 } {
    fail [format "exit between the stacks %.1f um, planned at least %s" $exit $::env(MACRO_EXIT)]
  } else {
    pass [format "exit between the stacks %.1f um" $exit]
  }
  if { [lindex $record 2] > [um [$core xMax]] + 0.01 || [lindex $record 2] < [um [$core xMax]] - 0.5 } {
    fail "the capture stack is not at the east end of the core"
  }
}

# overlaps and keep-outs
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
set intruders 0
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr { [um [$box xMin]] - $halo_x }] [expr { [um [$box yMin]] - $halo_y }] \
    [expr { [um [$box xMax]] + $halo_x }] [expr { [um [$box yMax]] + $halo_y }] [$inst getName]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1 name
    if { $x0 < $kx1 - 0.001 && $kx0 < $x1 - 0.001 && $y0 < $ky1 - 0.001 && $ky0 < $y1 - 0.001 } {
      if { $intruders < 5 } {
        fail "[$inst getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
}
if { $intruders } {
  fail "$intruders cells in macro keep-outs"
} else {
  pass "no cell in a macro keep-out ($halo_x um across, $halo_y um along)"
}

# signal pins on the north edge in data-flow order
set die_top [um [$die yMax]]
set misplaced 0
set signal_pins 0
set positions {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set pins [$bterm getBPins]
  if { ![llength $pins] } {
    fail "port [$bterm getName] has no pin"
    incr misplaced
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if { ![near [um [$box yMax]] $die_top 0.01] || [[$box getTechLayer] getName] ne $::env(PIN_LAYER) } {
        if { $misplaced < 5 } {
          fail [format "pin %s at y %.2f on %s, not on the north edge on %s" [$bterm getName] \
            [um [$box yMax]] [[$box getTechLayer] getName] $::env(PIN_LAYER)]
        }
        incr misplaced
      }
      dict set positions [$bterm getName] [um [$box xMin]]
    }
  }
}
set previous_end -1.0
set group_index 0
foreach group $::env(PIN_GROUPS) {
  set xs {}
  dict for { name x } $positions {
    foreach pattern $group {
      if { [string match $pattern $name] } {
        lappend xs $x
        break
      }
    }
  }
  if { [llength $xs] && [tcl::mathfunc::min {*}$xs] < $previous_end } {
    fail "pin group $group is out of the data-flow order"
    incr misplaced
  }
  if { [llength $xs] } {
    set previous_end [tcl::mathfunc::max {*}$xs]
  }
}
if { !$misplaced } {
  pass "$signal_pins signal pins on the north edge on $::env(PIN_LAYER), in data-flow order"
}

# routing layers
set tech [ord::get_db_tech]
set top_routing [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if { $::env(MIN_ROUTING_LAYER) ni {Metal1 Metal2} || $::env(MAX_ROUTING_LAYER) ne "Metal5" } {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned Metal1 to Metal5"
}
set high_wires 0
set segments 0
set routed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  # Signal wires are read back from the DEF, where each segment names its layer.
  set channel [file tempfile def_file /tmp/check_floorplan.def]
  close $channel
  write_def $def_file
  set channel [open $def_file]
  set in_nets 0
  while { [gets $channel line] >= 0 } {
    if { [regexp {^NETS } $line] } {
      set in_nets 1
    } elseif { [regexp {^END NETS} $line] } {
      set in_nets 0
    } elseif { $in_nets } {
      foreach { match layer } [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
        incr segments
        set level [[$tech findLayer $layer] getRoutingLevel]
        if { $level > $top_routing } {
          incr high_wires
        }
      }
    }
  }
  close $channel
  file delete $def_file
}
if { $high_wires } {
  fail "$high_wires signal wire shapes above $::env(MAX_ROUTING_LAYER)"
} else {
  pass "signal routing within $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)[expr { $routed ? " ($segments segments read)" : " (no wires yet)" }]"
}

# supply pins and grid layers
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    fail "no supply net $name"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  if { [dict keys $layers] ne "TopMetal1" } {
    fail "supply pins of $name on [dict keys $layers], planned TopMetal1 only"
  } else {
    pass "supply pins of $name on TopMetal1 ([dict get $layers TopMetal1])"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        dict incr straps [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer {Metal5 TopMetal1} {
    if { ![dict exists $straps $layer] } {
      fail "$name has no straps on $layer"
    }
  }
  if { [dict exists $straps TopMetal2] } {
    fail "$name has straps on TopMetal2"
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
  fail "$open_supplies supply pins of cells are unconnected"
} else {
  pass "every supply pin of every cell is connected"
}

# scan chains
# Each chain is followed from its scan input through scan flops and the
# buffers that repair may have put between them.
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
      if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD" } {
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

set chains $::env(SCAN_CHAINS)
set lengths {}
set chained {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    fail "no scan input $chain"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last NULL
  set ending ""
  while { 1 } {
    set next [successors $net]
    if { [llength $next] != 1 } {
      fail "chain $chain forks or breaks after [expr { $last eq "NULL" ? "its input" : [$last getName] }]: [llength $next] successors"
      break
    }
    lassign [lindex $next 0] kind item
    if { $kind eq "port" } {
      set ending $item
      break
    }
    if { [dict exists $chained [$item getId]] } {
      fail "chain $chain loops at [$item getName]"
      break
    }
    dict set chained [$item getId] $chain
    incr length
    set last $item
    set net [[$item findITerm Q] getNet]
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
set scan_flops 0
set unchained 0
set open_enables 0
set scan_enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set enable_nets [list [$scan_enable_net getId]]
set queue [list $scan_enable_net]
while { [llength $queue] } {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_buffer $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $queue } {
          lappend enable_nets [[$output getNet] getId]
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set open_gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) } {
    set enable [[$inst findITerm SCE] getNet]
    if { $enable eq "NULL" || [$enable getId] ni $enable_nets } {
      incr open_gates
    }
  }
  if { ![is_scan_flop $inst] } {
    continue
  }
  incr scan_flops
  if { ![dict exists $chained [$inst getId]] } {
    incr unchained
  }
  set enable [[$inst findITerm SCE] getNet]
  if { $enable eq "NULL" || [$enable getId] ni $enable_nets } {
    incr open_enables
  }
}
if { [llength $lengths] == $chains } {
  set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
  if { $spread > 1 } {
    fail "scan chain lengths $lengths differ by $spread"
  } else {
    pass "$chains scan chains of $lengths flops"
  }
}
if { $unchained } {
  fail "$unchained of $scan_flops scan flops are in no chain"
}
if { $open_gates } {
  fail "$open_gates clock gates have no test enable from $::env(SCAN_ENABLE_PORT)"
}
if { $open_enables } {
  fail "$open_enables scan flops have no scan enable from $::env(SCAN_ENABLE_PORT)"
}
if { !$open_gates && !$open_enables } {
  pass "$::env(SCAN_ENABLE_PORT) reaches every scan flop and clock gate"
}

if { $failures } {
  puts "check_floorplan: $failures failures in $database"
  exit 1
}
puts "check_floorplan: all targets met in $database"
