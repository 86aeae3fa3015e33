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

proc end_safely { order } {
  set end [expr { [llength $order] - 1 }]
  while { $end >= 0 && [may_be_first_stage [lindex $order $end]] } {
    incr end -1
  }
  if { $end < 0 } {
    error "a chain has only flops that may start a synchronizer"
  }
  return [concat [lreplace $order $end $end] [list [lindex $order $end]]]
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
  lappend ordered [end_safely [lmap flop $band { lindex $flop 0 }]]
}

# chain 4
# The ring_clk flops sit around the ring ports in the middle of the north
# edge, and their chain runs through them from west to east.
set ring_chain [end_safely [lmap flop [lsort -real -index 1 $ring_flops] { lindex $flop 0 }]]
lappend ordered $ring_chain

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
