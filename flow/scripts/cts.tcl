source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 3_3_place

set block [ord::get_db_block]
set root_gates [root_clock_gates]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# sram clock pins off the tree
# The tree builder puts macro clock pins on a tree of their own and delays it
# to the registers' latency, which left the capture macros clocked after the
# registers that take their read data. Their pins are taken off here and
# joined to the register tree once it is built.
set sram_clocks {}
foreach cell [get_cells -filter "is_memory" *] {
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
    set iterm [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
    lappend sram_clocks [list $cell $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# clock tree
# The tree builder must reconnect the root gates, so they are freed while it
# runs. Liberty allows a fanout of 8, also on clock nets. The platform's
# clock wire estimate has about four times the resistance of the Metal3 to
# Metal5 routes that the tree gets, which made the builder balance long
# branches against short ones wrongly, so the tree is built on the
# resistance and capacitance of CTS_WIRE_LAYER.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
unset_dont_touch $root_gates
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets
set_dont_touch $root_gates

# branch trim
# The tree builder balances the gated branches with its own delay model, and
# STA found the ungated branch and the gates on it about 0.3 ns late at the
# slow corner. A delay buffer is removed from the head of any subtree whose
# registers are late on average by more than CLOCK_TRIM_NS, the largest
# subtree first, until none is.
proc subtree_registers { inst } {
  set registers {}
  set queue [list $inst]
  while { [llength $queue] } {
    set queue [lassign $queue current]
    foreach output [$current getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set load_inst [$load getInst]
        set pin [get_pins "[$load_inst getName]/[[$load getMTerm] getName]"]
        if { [get_property $pin is_register_clock] } {
          if { ![[$load_inst getMaster] isBlock] } {
            lappend registers $pin
          }
        } else {
          lappend queue $load_inst
        }
      }
    }
  }
  return $registers
}

set removed 0
while { 1 } {
  estimate_parasitics -placement
  set count 0
  set sum 0.0
  foreach pin [get_pins -of_objects [get_cells -filter "!is_memory" *] -filter "is_register_clock"] {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  set target [expr { $sum / $count }]
  set best ""
  set best_score 0.0
  foreach inst [$block getInsts] {
    if { ![string match delaybuf_* [$inst getName]] } {
      continue
    }
    set registers [subtree_registers $inst]
    if { ![llength $registers] } {
      continue
    }
    set sum 0.0
    foreach pin $registers {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    }
    set late [expr { $sum / [llength $registers] - $target }]
    if { $late > $::env(CLOCK_TRIM_NS) && [llength $registers] * $late > $best_score } {
      set best [$inst getName]
      set best_score [expr { [llength $registers] * $late }]
    }
  }
  if { $best eq "" } {
    break
  }
  remove_buffers $best
  incr removed
}
puts [format "branch trim: %d delay buffers removed, register mean %.3f ns" $removed $target]

# sram clock pins onto the register tree
# Each macro gets a clock buffer beside its pin, fed from the tree net of its
# own branch whose arrival comes nearest SRAM_CLOCK_LEAD ahead of the
# registers that take its read data. The read path gains that lead, and the
# address and write data paths, which have several ns to spare, lose it. The
# buffer and its input wire are counted as SRAM_CLOCK_BUFFER_DELAY.
estimate_parasitics -placement
proc branch_nets { root } {
  set nets [list $root]
  set found {}
  while { [llength $nets] } {
    set nets [lassign $nets net]
    lappend found $net
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if { ![$pin isInputSignal] || ![[$inst getMaster] isCoreAutoPlaceable] } {
        continue
      }
      if { ![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set halo_y [ord::microns_to_dbu $::env(MACRO_HALO_Y)]
set sram_buffers 0
foreach entry $sram_clocks {
  lassign $entry cell iterm root
  set name [get_full_name $cell]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set arrivals {}
  foreach endpoint [get_fanout -from $outputs -flat -endpoints_only] {
    foreach register_clock [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"] {
      lappend arrivals [get_property $register_clock arrival_max_rise]
    }
  }
  if { ![llength $arrivals] } {
    error "$name drives no register"
  }
  set target [expr { [tcl::mathfunc::max {*}$arrivals] - $::env(SRAM_CLOCK_LEAD) }]

  set best ""
  set best_error 1e9
  foreach net [branch_nets $root] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)
         || [string match sram_clock_* [$net getName]] } {
      continue
    }
    set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    set error [expr { abs($arrival + $::env(SRAM_CLOCK_BUFFER_DELAY) - $target) }]
    if { $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  if { $best eq "" } {
    error "no clock net of [$root getName] can take the clock of $name"
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$sram_buffers"]
  set branch [odb::dbNet_create $block "sram_clock_$sram_buffers"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $branch
  $iterm connect $branch
  lassign [$iterm getAvgXY] found pin_x pin_y
  set macro_box [[$iterm getInst] getBBox]
  set buffer_y [expr { $pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMax] + $halo_y : [$macro_box yMin] - $halo_y - [$buffer_master getHeight] }]
  $buffer setLocation [expr { $pin_x - [$buffer_master getWidth] / 2 }] $buffer_y
  $buffer setPlacementStatus PLACED
  incr sram_buffers
  puts [format "%s clocked from %s, target %.3f ns" $name [$best getName] $target]
}

# clock buffer spread
# The tree builder stacks the root buffers and their chains of buf_16 delay
# buffers side by side, and in release 1.0 the worst drop of both rails lay
# on such rows beside the roots, with six clock buffers on 50 um of one rail.
# The Metal5 strap under each TopMetal1 strap joins the via stacks of all
# rows, so buffers on nearby rows share current too. A buffer counts the
# other clock buffers within half the TopMetal1 pitch in both x and y, and
# one with at least 12, about 1.7 times the mean count in release 1.0, is
# padded by its own width on each side, so that the legalizer
# moves its neighbours and the next buffers of the cluster away from it.
set spread_reach [ord::microns_to_dbu [expr { $::env(PDN_TOPMETAL1_PITCH) / 2.0 }]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tree_buffers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] ne "CLOCK" || $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { ![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer] } {
    continue
  }
  set box [$inst getBBox]
  lappend tree_buffers [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin]]
}
set padded 0
foreach entry $tree_buffers {
  lassign $entry inst x y
  set neighbours -1
  foreach other $tree_buffers {
    if { abs([lindex $other 1] - $x) <= $spread_reach && abs([lindex $other 2] - $y) <= $spread_reach } {
      incr neighbours
    }
  }
  if { $neighbours >= 12 } {
    set sites [expr { [[$inst getMaster] getWidth] / $site_width }]
    set_placement_padding -instances [get_cells [$inst getName]] -left $sites -right $sites
    incr padded
  }
}
puts "$padded of [llength $tree_buffers] clock buffers padded"
detailed_placement

estimate_parasitics -placement
foreach entry $sram_clocks {
  set cell [lindex $entry 0]
  puts [format "%s clock arrives at %.3f ns" [get_full_name $cell] \
    [get_property [get_pins -of_objects $cell -filter "is_register_clock"] arrival_max_rise]]
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# timing repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constraints
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max
report_design_area

save_stage 4_cts
