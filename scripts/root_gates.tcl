read_db $::env(ROOT_GATES_ODB)
set block [ord::get_db_block]

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc kind { inst } {
  set master [[$inst getMaster] getName]
  if { [$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock] } {
    return macro
  }
  if { $master eq "sg13g2_slgcp_1" } {
    return [expr { [string match "*.u_gate" [$inst getName]] ? "root" : "gate" }]
  }
  if { [string match "sg13g2_*df*" $master] } {
    return flop
  }
  return buffer
}

# count what a clock net reaches, through buffers and inferred gates
proc reach { net depth } {
  set counts [dict create flop 0 gated_flop 0 macro 0 gate 0 buffer 0 roots {}]
  set queue [list [list $net $depth 0]]
  while { [llength $queue] } {
    set queue [lassign $queue item]
    lassign $item current level gated
    foreach load [$current getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      set kind [kind $inst]
      if { $kind eq "root" } {
        dict lappend counts roots [list [$inst getName] $level]
        continue
      }
      dict incr counts [expr { $kind eq "flop" && $gated ? "gated_flop" : $kind }]
      if { $kind in {buffer gate} } {
        set next [output_net $inst]
        if { $next ne "NULL" } {
          lappend queue [list $next [expr { $level + ($kind eq "buffer") }] [expr { $gated || $kind eq "gate" }]]
        }
      }
    }
  }
  return $counts
}

set free [reach [[$block findBTerm clk] getNet] 0]
puts "ROOT_GATES free flops [dict get $free flop] behind_inferred_gates [dict get $free gated_flop] macros [dict get $free macro] inferred_gates [dict get $free gate] buffers [dict get $free buffer]"
foreach root [dict get $free roots] {
  lassign $root name level
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set behind [reach [output_net $inst] 0]
  puts [format "ROOT_GATES gate %s at %.1f %.1f after %d buffers: flops %d behind_inferred_gates %d macros %d inferred_gates %d buffers %d" \
    $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $level [dict get $behind flop] [dict get $behind gated_flop] [dict get $behind macro] \
    [dict get $behind gate] [dict get $behind buffer]]
}
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [$pin getBBox]
puts [format "ROOT_GATES clock pin at %.1f %.1f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
