source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# clock port of a flop, through clock gates, buffers and inverters
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 20 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set input NULL
    foreach pin {CLK A} {
      if { [$driver findITerm $pin] ne "NULL" } {
        set input [$driver findITerm $pin]
        break
      }
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found for [$inst getName]"
}

# A flop whose output feeds one flop input and nothing else may be the first
# stage of a synchronizer, so no chain ends on one.
proc may_be_first_stage { inst } {
  set net [[$inst findITerm Q] getNet]
  if { $net eq "NULL" } {
    return 0
  }
  set loads {}
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } {
      lappend loads $pin
    }
  }
  if { [llength $loads] != 1 || [llength [$net getBTerms]] != 0 } {
    return 0
  }
  set load [lindex $loads 0]
  return [expr { [[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL" }]
}

# A flop has a reset when its RESET_B is driven by logic or a port, not by
# a tie cell.
proc has_reset { inst } {
  set pin [$inst findITerm RESET_B]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    return 0
  }
  set net [$pin getNet]
  if { [llength [$net getBTerms]] } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [expr { ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] }]
    }
  }
  return 0
}

# flops behind a reset
# A flop that drives a reset, such as the last stage of a reset
# synchronizer, ends no chain, so that no scan output hangs on a reset tree.
proc reset_sources { block } {
  set nets {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if { $pin ne "NULL" && [$pin getNet] ne "NULL" } {
      lappend nets [$pin getNet]
    }
  }
  set seen {}
  set sources {}
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      if { [$driver findITerm CLK] ne "NULL" } {
        dict set sources $driver 1
        continue
      }
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $sources
}

proc center { box } {
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# last flop of a chain
# Every chain ends on a flop with a reset whose state stays known in
# functional mode (flow/scripts/scan_chain_ends.tcl), so that scan_out is
# known from the reset on. When that flop comes from another chain, the other chain
# takes a flop of this one in its place, so every chain keeps its length.
# The choice is the one that adds the least wire, the detour to the scan
# output and the exchange together.
proc gap { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc close_chains { orders first last candidates } {
  set block [ord::get_db_block]
  set points {}
  foreach order [lrange $orders $first $last] {
    foreach inst $order {
      dict set points $inst [center [$inst getBBox]]
    }
  }
  set taken {}
  for { set chain $first } { $chain <= $last } { incr chain } {
    set order [lindex $orders $chain]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_point [center [$port getBBox]]
    set last_point [dict get $points [lindex $order end]]
    set direct [gap $last_point $port_point]

    set ranked {}
    foreach inst $candidates {
      if { [lsearch -exact $taken $inst] < 0 } {
        set point [dict get $points $inst]
        lappend ranked [list $inst [expr { [gap $point $last_point] + [gap $point $port_point] - $direct }]]
      }
    }
    if { [llength $ranked] == 0 } {
      error "no flop with a reset is left to end the chain to [$port getName]"
    }

    # The exchange never costs less than nothing, so the search stops at the
    # first detour longer than the best total.
    set best {}
    foreach entry [lsort -real -index 1 $ranked] {
      lassign $entry inst detour
      if { [llength $best] && $detour >= [lindex $best 1] + [lindex $best 4] } {
        break
      }
      if { [lsearch -exact $order $inst] >= 0 } {
        set best [list $inst $detour $chain NULL 0.0]
        continue
      }
      for { set donor $first } { [lsearch -exact [lindex $orders $donor] $inst] < 0 } { incr donor } {}
      set other [lindex $orders $donor]
      set at [lsearch -exact $other $inst]
      set neighbours [lmap index [list [expr { $at - 1 }] [expr { $at + 1 }]] {
        if { $index < 0 || $index >= [llength $other] } {
          continue
        }
        dict get $points [lindex $other $index]
      }]
      set direct_neighbours [expr { [llength $neighbours] == 2 ? [gap {*}$neighbours] : 0.0 }]
      foreach substitute $order {
        if { [lsearch -exact $taken $substitute] >= 0 } {
          continue
        }
        set cost [expr { -$direct_neighbours }]
        foreach point $neighbours {
          set cost [expr { $cost + [gap [dict get $points $substitute] $point] }]
        }
        if { ![llength $best] || $detour + $cost < [lindex $best 1] + [lindex $best 4] } {
          set best [list $inst $detour $donor $substitute $cost]
        }
      }
    }

    lassign $best end detour donor substitute cost
    if { $donor == $chain } {
      set at [lsearch -exact $order $end]
      set order [lreplace $order $at $at]
      puts [format "%s: %s ends the chain, %.1f um of detour" [$port getName] [$end getName] $detour]
    } else {
      set other [lindex $orders $donor]
      set at [lsearch -exact $other $end]
      lset orders $donor [lreplace $other $at $at $substitute]
      set at [lsearch -exact $order $substitute]
      set order [lreplace $order $at $at]
      puts [format "%s: %s of chain %d ends the chain, %.1f um of detour, and %s takes its place, %.1f um more" \
        [$port getName] [$end getName] $donor $detour [$substitute getName] $cost]
    }
    lset orders $chain [concat $order [list $end]]
    lappend taken $end
  }
  return $orders
}

# scan flops by clock
set main_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  set flop [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  switch [clock_port $inst] {
    clk { lappend main_flops $flop }
    ring_clk { lappend ring_flops $flop }
    default { error "[$inst getName] is clocked by neither clk nor ring_clk" }
  }
}
puts "scan flops: [llength $main_flops] on clk, [llength $ring_flops] on ring_clk"

# chains 0 to 3
# Each chain leaves the last partition in the east and takes the top's clk
# flops of one horizontal band of the strip from east to west, so that its
# links stay short. The scan outputs stand at the west end of the north edge.
set chains $::env(PARTITION_CHAINS)
set main_flops [lsort -real -index 2 $main_flops]
set count [llength $main_flops]
set ordered {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set band [lrange $main_flops [expr { $chain * $count / $chains }] [expr { ($chain + 1) * $count / $chains - 1 }]]
  set band [lsort -real -decreasing -index 1 $band]
  lappend ordered [lmap flop $band { lindex $flop 0 }]
}

# chain 4
# The ring_clk flops sit around the ring ports in the middle of the north
# edge, and their chain runs through them from west to east.
lappend ordered [lmap flop [lsort -real -index 1 $ring_flops] { lindex $flop 0 }]

# chain ends, by clock
# The record memories' outputs are unknown until written, and so are the
# partitions' record and register read data, which the partition's own reset
# check allows to be unknown; their other outputs are known from the reset on.
source $::env(PROJECT_ROOT)/flow/scripts/scan_chain_ends.tcl
set sources [reset_sources $block]
set known [known_state_flops $block [lmap flop [concat $main_flops $ring_flops] { lindex $flop 0 }] \
  [list [list $::env(RECORD_SRAM) *] [list $::env(PARTITION) rec_data*] [list $::env(PARTITION) cfg_rdata*]]]
puts "[dict size $known] of [expr { [llength $main_flops] + [llength $ring_flops] }] scan flops hold a known state from the reset on"
foreach { first last members } [list 0 [expr { $chains - 1 }] $main_flops $chains $chains $ring_flops] {
  set closers [lmap flop $members {
    set inst [lindex $flop 0]
    if { ![dict exists $known $inst] || [may_be_first_stage $inst] || [dict exists $sources $inst] } {
      continue
    }
    set inst
  }]
  set ordered [close_chains $ordered $first $last $closers]
}

# stitching
# Chains 0 to 3 start at the scan outputs of the last partition, which the
# netlist joins to the scan outputs of the top. Chain 4 starts at its port,
# and its scan output is tied low in the netlist.
set last_partition ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PARTITION) && ($last_partition eq "" ||
      [[$inst getBBox] xMin] > [[$last_partition getBBox] xMin]) } {
    set last_partition $inst
  }
}
set scan_enable [port_net $block $::env(SCAN_ENABLE_PORT)]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain <= $chains } { incr chain } {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  if { $chain < $chains } {
    # Buffers that placement put on the old connection go with it.
    set previous [[$last_partition findITerm "scan_out\[$chain\]"] getNet]
    set net $old
    while { $net ne $previous } {
      set driver NULL
      set loads 0
      foreach pin [$net getITerms] {
        if { [$pin isOutputSignal] } {
          set driver [$pin getInst]
        } else {
          incr loads
        }
      }
      if { $driver eq "NULL" || $loads || [llength [$net getBTerms]] || [$driver findITerm A] eq "NULL"
           || ![string match sg13g2_buf* [[$driver getMaster] getName]] } {
        error "scan_out\[$chain\] is not driven by [$last_partition getName]"
      }
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upstream
    }
  } else {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach pin [$old getITerms] {
      set driver [$pin getInst]
      if { [$pin isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }

  foreach inst [lindex $ordered $chain] {
    foreach { pin net } [list SCD $previous SCE $scan_enable] {
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] ne "NULL" } {
        $iterm disconnect
      }
      $iterm connect $net
    }
    puts $report "$chain [$inst getName]"
    set previous [output_net $block $inst]
  }
  $bterm connect $previous
  puts [format "chain %d: %d top flops, from %s to %s" $chain [llength [lindex $ordered $chain]] \
    [[lindex $ordered $chain 0] getName] [[lindex $ordered $chain end] getName]]
}
close $report

# every endpoint is constrained once the chains are stitched
check_constraints

save_stage 3_2_scan_chains
