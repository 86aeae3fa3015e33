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

proc center { box } {
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc distance { inst point } {
  lassign [center [$inst getBBox]] x y
  return [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
}

# last flop of a chain
# Every chain ends on a flop with a reset, so that scan_out is known from
# the reset on. Of those flops, the one that adds the shortest detour between
# the chain's last flop and its scan output is moved to the end.
proc end_on_reset { order port } {
  set port_point [center [$port getBBox]]
  set last_point [center [[lindex $order end] getBBox]]
  set best -1
  for { set index 0 } { $index < [llength $order] } { incr index } {
    set inst [lindex $order $index]
    if { ![has_reset $inst] || [may_be_first_stage $inst] } {
      continue
    }
    set cost [expr { [distance $inst $last_point] + [distance $inst $port_point] }]
    if { $best < 0 || $cost < $best_cost } {
      set best $index
      set best_cost $cost
    }
  }
  if { $best < 0 } {
    error "no flop with a reset can end the chain to [$port getName]"
  }
  lassign $last_point x y
  puts [format "%s: %s ends the chain, %.1f um of detour" [$port getName] [[lindex $order $best] getName] \
    [expr { $best_cost - abs($x - [lindex $port_point 0]) - abs($y - [lindex $port_point 1]) }]]
  return [concat [lreplace $order $best $best] [list [lindex $order $best]]]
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
  lappend ordered_chains [end_on_reset $order [$block findBTerm "scan_out\[$chain\]"]]
}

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
