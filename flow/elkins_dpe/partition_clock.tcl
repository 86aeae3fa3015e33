source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/elkins_dpe/clock_tree.tcl
load_stage 4_1_cts

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

proc mean { values } {
  return [expr { [tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values]) }]
}

# clock pins of the top registers that launch into or capture from a partition
proc edge_registers { partition } {
  set cell [get_cells [$partition getName]]
  set registers {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [[$partition findITerm [get_property $pin lib_pin_name]] getNet] ne "NULL" && ![get_property $pin is_clock] } {
      lappend registers {*}[get_fanin -to $pin -flat -startpoints_only -only_cells]
    }
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend registers {*}[get_fanout -from $pin -flat -endpoints_only -only_cells]
  }
  set clocks {}
  foreach register [lsort -unique $registers] {
    set inst [sta::sta_to_db_inst $register]
    if { $inst ne "NULL" && ![[$inst getMaster] isBlock] } {
      lappend clocks {*}[get_pins -quiet -of_objects $register -filter "is_register_clock"]
    }
  }
  return $clocks
}

# clock nets below a net, through buffers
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

set clock_net [[$block findBTerm clk] getNet]
set clock_x [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin]
set top_row [expr { [[$block getCoreArea] yMax] - [ord::microns_to_dbu 3.78] }]
set partitions [instances_of $block $::env(PARTITION)]

# partition tree
# A root buffer beside the clock pin drives a tree of equal branches: a
# buffer at the middle of each pair of partition pins, and one of the whole
# row, repeaters at most PARTITION_CLOCK_BUF_DISTANCE apart on each branch,
# and a buffer beside each pin.
set tree_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set tree_row [expr { [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] yMax }]] + [$tree_master getHeight] }]
set tree_step [ord::microns_to_dbu $::env(PARTITION_CLOCK_BUF_DISTANCE)]

proc tree_branch { block master input x y pins row step } {
  if { [llength $pins] == 1 } {
    lassign [lindex $pins 0] iterm pin_x
    [lindex $pins 0 0] connect [clock_hop $block $master partition_clock $input $x $y $pin_x $row $step]
    return
  }
  set half [expr { [llength $pins] / 2 }]
  foreach part [list [lrange $pins 0 [expr { $half - 1 }]] [lrange $pins $half end]] {
    set centre [expr { ([lindex $part 0 1] + [lindex $part end 1]) / 2 }]
    if { [llength $part] == 1 } {
      tree_branch $block $master $input $x $y $part $row $step
    } else {
      tree_branch $block $master [clock_hop $block $master partition_clock $input $x $y $centre $row $step] $centre $row \
        $part $row $step
    }
  }
}

set partition_root [odb::dbInst_create $block $tree_master partition_clock_root]
set partition_net [odb::dbNet_create $block partition_clock]
$partition_net setSigType CLOCK
[$partition_root findITerm A] connect $clock_net
[$partition_root findITerm X] connect $partition_net
place_beside $partition_root [expr { $clock_x + [ord::microns_to_dbu 10] }] $top_row
set pins {}
foreach inst $partitions {
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $iterm $x]
}
set pins [lsort -integer -index 1 $pins]
set row_centre [expr { ([lindex $pins 0 1] + [lindex $pins end 1]) / 2 }]
tree_branch $block $tree_master [clock_hop $block $tree_master partition_clock $partition_net $clock_x $top_row $row_centre \
  $tree_row $tree_step] $row_centre $tree_row $pins $tree_row $tree_step
puts "$::clock_buffers(partition_clock) buffers in the partition tree"
detailed_placement
set_propagated_clock [all_clocks]

# balance across the partition edge
# A partition's port registers are clocked its own clock tree path after its
# pin. Buffers are added at the root of the register tree, or at the root of
# the partition tree, as long as each one brings the top registers on the
# partition edge closer to that delay after the partition pins. The delay
# is taken as the middle of the shortest and the longest path in the
# partition's slow view.
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) "*/$::env(PARTITION)_slow.lib"]
set channel [open $view]
set text [read $channel]
close $channel
set path {}
foreach side {min max} {
  if { ![regexp "timing_type : ${side}_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\"" $text -> value] } {
    error "no $side clock tree path in $view"
  }
  lappend path $value
}
set clock_path [mean $path]

set edge_clocks {}
foreach inst $partitions {
  lappend edge_clocks {*}[edge_registers $inst]
}
proc edge_offset { partitions edge_clocks clock_path } {
  estimate_parasitics -placement
  set pins [lmap inst $partitions { get_property [get_pins [$inst getName]/clk] arrival_max_rise }]
  set registers [lmap clock $edge_clocks { get_property $clock arrival_max_rise }]
  return [list [mean $pins] [mean $registers] [expr { [mean $registers] - [mean $pins] - $clock_path }]]
}
lassign [edge_offset $partitions $edge_clocks $clock_path] pin_arrival register_arrival offset
puts [format "partition clock pins at %.3f ns, %d edge registers at %.3f ns, clock tree path %.3f ns" \
  $pin_arrival [llength $edge_clocks] $register_arrival $clock_path]

proc add_stage { block master clock_net loads name x y } {
  set stage [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$stage findITerm A] connect $clock_net
  [$stage findITerm X] connect $net
  place_beside $stage $x $y
  return $stage
}

proc remove_stage { stage clock_net } {
  set net [[$stage findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $stage } {
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
}

set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set partition_head [$partition_root findITerm A]
set stages {}
while { [llength $stages] < 50 } {
  if { $offset < 0 } {
    set side register
    set loads [lsearch -all -inline -not -exact [$clock_net getITerms] $partition_head]
  } else {
    set side partition
    set loads [list $partition_head]
  }
  set stage [add_stage $block $delay_master $clock_net $loads "${side}_clock_delay_[llength $stages]" \
    [expr { $clock_x - [ord::microns_to_dbu 10] }] [expr { $top_row - [ord::microns_to_dbu 3.78] }]]
  set previous $offset
  lassign [edge_offset $partitions $edge_clocks $clock_path] pin_arrival register_arrival offset
  if { abs($offset) >= abs($previous) } {
    puts [format "one more on the %s side would leave %.3f ns against %.3f ns, so it is taken out" $side \
      $offset $previous]
    remove_stage $stage $clock_net
    break
  }
  if { $side eq "partition" } {
    set partition_head [$stage findITerm A]
  }
  lappend stages "$side [$stage getName]"
}
lassign [edge_offset $partitions $edge_clocks $clock_path] pin_arrival register_arrival offset
puts [format "%d delay buffers (%s): edge registers %.3f ns after the partition clock pins" [llength $stages] \
  [join $stages ", "] [expr { $register_arrival - $pin_arrival }]]
detailed_placement

# sram clock pins onto the register tree
# Each macro gets a clock buffer beside its pin, fed from the tree net of its
# own branch whose arrival comes nearest SRAM_CLOCK_LEAD ahead of the
# registers that take its read data. The read path gains that lead, and the
# address and write data paths, which have several ns to spare, lose it. The
# buffer and its input wire are counted as SRAM_CLOCK_BUFFER_DELAY, which holds
# only for a tree buffer within PARTITION_CLOCK_BUF_DISTANCE of the pin. A pad
# stage is never taken: a buf_4 pad that drove the 800 um to a macro read 0.34
# ns of slew and made its gate branch 0.45 ns late.
estimate_parasitics -placement
set partition_nets [branch_nets $partition_net]
set register_nets {}
foreach net [branch_nets $clock_net] {
  if { $net ni $partition_nets } {
    lappend register_nets $net
  }
}
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set sram_buffers 0
set sram_cells {}
foreach inst [instances_of $block $::env(RECORD_SRAM)] {
  set cell [get_cells [$inst getName]]
  set pin [get_pins -of_objects $cell -filter "is_register_clock"]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lappend sram_cells $cell
  set name [get_full_name $cell]
  set arrivals {}
  foreach endpoint [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -flat -endpoints_only] {
    foreach register_clock [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"] {
      lappend arrivals [get_property $register_clock arrival_max_rise]
    }
  }
  if { ![llength $arrivals] } {
    error "$name drives no register"
  }
  set target [expr { [tcl::mathfunc::max {*}$arrivals] - $::env(SRAM_CLOCK_LEAD) }]

  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_error 1e9
  foreach net $register_nets {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE) } {
      continue
    }
    if { [[[$driver getInst] getMaster] getName] in [list $::env(CLOCK_DELAY_BUFFER) $::env(CLOCK_PAD_CELL)] } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if { abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $tree_step } {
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
    error "no clock net of the register tree can take the clock of $name"
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$sram_buffers"]
  set branch [odb::dbNet_create $block "sram_clock_$sram_buffers"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $branch
  $iterm connect $branch
  set macro_box [[$iterm getInst] getBBox]
  set halo [ord::microns_to_dbu $::env(RECORD_HALO_SOUTH)]
  place_beside $buffer [expr { $pin_x - [$buffer_master getWidth] / 2 }] \
    [expr { [$macro_box yMin] - $halo - [$buffer_master getHeight] }]
  incr sram_buffers
  puts [format "%s clocked from %s, target %.3f ns" $name [$best getName] $target]
}
detailed_placement

estimate_parasitics -placement
foreach cell $sram_cells {
  puts [format "%s clock arrives at %.3f ns" [get_full_name $cell] \
    [get_property [get_pins -of_objects $cell -filter "is_register_clock"] arrival_max_rise]]
}
foreach inst $partitions {
  set registers [lmap clock [edge_registers $inst] { get_property $clock arrival_max_rise }]
  puts [format "%s clock pin at %.3f ns, %d edge registers at %.3f ns (%.3f to %.3f)" [$inst getName] \
    [get_property [get_pins [$inst getName]/clk] arrival_max_rise] [llength $registers] [mean $registers] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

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
