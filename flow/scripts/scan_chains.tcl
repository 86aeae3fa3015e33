source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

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

# scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set count [llength $flops]
if { $count < $chains } {
  error "only $count scan flops for $chains chains"
}

# first stages of synchronizers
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

# chains by location
# The flops in the sram channels are taken out first. Each channel's flops
# follow the stripe of the chain that holds the channel's mouth, in order of
# distance from the mouth, so the chain enters the channel once.
set channels [sram_channels]
set outside {}
set groups {}
foreach flop $flops {
  set group -1
  for { set index 0 } { $index < [llength $channels] } { incr index } {
    if { [in_channel [lindex $flop 0] [lindex $channels $index 1]] } {
      set group $index
    }
  }
  if { $group < 0 } {
    lappend outside $flop
  } else {
    dict lappend groups $group $flop
  }
}
set outside [lsort -real -index 1 $outside]

proc stripe_of { outside chains x } {
  set count [llength $outside]
  for { set chain 0 } { $chain < $chains - 1 } { incr chain } {
    if { $x < [lindex $outside [expr { ($chain + 1) * $count / $chains }] 1] } {
      return $chain
    }
  }
  return [expr { $chains - 1 }]
}

set tails [lrepeat $chains {}]
dict for { group members } $groups {
  lassign [lindex $channels $group] lower channel mouth
  set mouth_x [ord::dbu_to_microns $mouth]
  set mouth_y [ord::dbu_to_microns [expr { ([lindex $channel 1] + [lindex $channel 3]) / 2 }]]
  set ranked [lmap flop $members {
    list [lindex $flop 0] [expr { hypot([lindex $flop 1] - $mouth_x, [lindex $flop 2] - $mouth_y) }]
  }]
  set chain [stripe_of $outside $chains $mouth_x]
  lset tails $chain [concat [lindex $tails $chain] [lmap entry [lsort -real -index 1 $ranked] { lindex $entry 0 }]]
}

set column_width 60.0
set first 0
set ordered_chains {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set size [expr { ($chain + 1) * $count / $chains - $chain * $count / $chains - [llength [lindex $tails $chain]] }]
  if { $size < 1 } {
    error "chain $chain has no room for its channel flops"
  }
  set stripe [lrange $outside $first [expr { $first + $size - 1 }]]
  incr first $size
  set left [lindex $stripe 0 1]
  set right [lindex $stripe end 1]
  set columns [expr { max(2, 2 * int(round(($right - $left) / $column_width / 2.0))) }]
  set width [expr { max(($right - $left) / $columns, 1e-3) }]
  set order {}
  for { set column 0 } { $column < $columns } { incr column } {
    set members {}
    foreach flop $stripe {
      set index [expr { min($columns - 1, int(([lindex $flop 1] - $left) / $width)) }]
      if { $index == $column } {
        lappend members $flop
      }
    }
    if { $column % 2 == 0 } {
      set members [lsort -real -decreasing -index 2 $members]
    } else {
      set members [lsort -real -increasing -index 2 $members]
    }
    lappend order {*}$members
  }
  set order [concat [lmap flop $order { lindex $flop 0 }] [lindex $tails $chain]]
  lappend ordered_chains $order
}

# chain ends
source $::env(PROJECT_ROOT)/flow/scripts/scan_chain_ends.tcl
set sources [reset_sources $block]
# every output of the capture and coefficient memories is unknown until written
set known [known_state_flops $block [lmap flop $flops { lindex $flop 0 }] \
  [list [list $::env(COEF_SRAM) *] [list $::env(RECORD_SRAM) *]]]
puts "[dict size $known] of $count scan flops hold a known state from the reset on"
set closers [lmap flop $flops {
  set inst [lindex $flop 0]
  if { ![dict exists $known $inst] || [may_be_first_stage $inst] || [dict exists $sources $inst] } {
    continue
  }
  set inst
}]
set ordered_chains [close_chains $ordered_chains 0 [expr { $chains - 1 }] $closers]

# stitching
set scan_enable [port_net $block $::env(SCAN_ENABLE_PORT)]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst [lindex $ordered_chains $chain] {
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

  # The scan output is tied low in the netlist until its chain is stitched.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if { $old ne "NULL" } {
    $bterm disconnect
    foreach pin [$old getITerms] {
      set driver [$pin getInst]
      if { [[$pin getMTerm] getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
  puts [format "chain %d: %d flops, from %s to %s" $chain [llength [lindex $ordered_chains $chain]] \
    [[lindex $ordered_chains $chain 0] getName] [[lindex $ordered_chains $chain end] getName]]
}
close $report

# every endpoint is constrained once the chains are stitched
check_constraints

save_stage 3_2_scan_chains
