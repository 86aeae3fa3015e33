source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/elkins_dpe/clock_tree.tcl
load_stage 3_3_place

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set core [$block getCoreArea]

# macro clock pins off the tree
# The partitions get a tree of their own in the next stage, and the record
# macros join the register tree there with their own lead.
foreach inst [instances_of $block $::env(PARTITION)] {
  [$inst findITerm clk] disconnect
}
foreach inst [instances_of $block $::env(RECORD_SRAM)] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
    [$inst findITerm [get_property $pin lib_pin_name]] disconnect
  }
}

# clock gates split by pair
# The power unit's stage gates clock the registers of both pairs, which now
# stand about 2.6 mm apart. Left whole, such a gate is cloned by the tree
# builder, which then builds no tree below some clones. Each gate whose
# registers fall into groups more than CLOCK_GATE_SPLIT_GAP apart along x
# gets a copy for every further group, on the same enable and clock.
set split_gap [ord::microns_to_dbu $::env(CLOCK_GATE_SPLIT_GAP)]
set gate_copies 0
foreach gate [lmap gate [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)" *] { sta::sta_to_db_inst $gate }] {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [list $iterm [lindex [$iterm getAvgXY] 1]]
    }
  }
  set groups {}
  set group {}
  set last_x ""
  foreach sink [lsort -integer -index 1 $sinks] {
    if { $last_x ne "" && [lindex $sink 1] - $last_x > $split_gap } {
      lappend groups $group
      set group {}
    }
    lappend group [lindex $sink 0]
    set last_x [lindex $sink 1]
  }
  lappend groups $group
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_pair_[incr gate_copies]"]
    set copy_net [odb::dbNet_create $block "[$output getName]_pair_$gate_copies"]
    $copy_net setSigType [$output getSigType]
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    if { [$gate isDoNotTouch] } {
      $copy setDoNotTouch 1
    }
  }
}
puts "$gate_copies copies of clock gates whose registers lie apart"

# clock gates among their registers
# A gate left where the placer put it can sit up to 1 mm from its registers,
# and the builder then reaches them through a chain of wire buffers. Each gate
# is moved to the centre of the pins it clocks, inner gates first.
set gates [lmap gate [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)" *] { sta::sta_to_db_inst $gate }]
proc gate_depth { gate } {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while { $net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" } {
    set net [[[$driver getInst] findITerm CLK] getNet]
    incr depth
  }
  return $depth
}
foreach gate [lsort -command { apply { { a b } { expr { [gate_depth $b] - [gate_depth $a] } } } } $gates] {
  set output [[$gate findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] } {
    place_beside $gate [expr { round([tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]) }] \
      [expr { round([tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]) }]
  }
}
detailed_placement

# strip sinks
set clock_net [[$block findBTerm clk] getNet]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_x [[$clock_pin getBBox] xMin]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] } {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
}
set trunk_y [expr { round([tcl::mathop::+ 0.0 {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]) }]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
# The trunk runs along the band under the record macros, the one height
# at which every tap of the strip has rows.
set trunk_top [$core yMax]
foreach inst [instances_of $block $::env(RECORD_SRAM)] {
  set trunk_top [expr { min($trunk_top, [[$inst getBBox] yMin] - [ord::microns_to_dbu $::env(RECORD_HALO_SOUTH)] - $row_height) }]
}
set trunk_y [expr { min($trunk_y, $trunk_top) }]
set trunk_y [expr { $trunk_y - ($trunk_y - [$core yMin]) % $row_height }]

# register trunk
# A binary tree of equal branches from the root over the strip's width ends
# in TRUNK_TAPS taps at the sinks' mean height. Every tap is the same wire
# length and buffer count from the root, and a branch with no sink is left
# out. The tree builder then builds each tap's own tree.
set trunk_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set trunk_step [ord::microns_to_dbu $::env(TRUNK_BUF_DISTANCE)]
set tap_width [expr { double([$core xMax] - [$core xMin]) / $::env(TRUNK_TAPS) }]
set top_row [expr { [$core yMax] - [$trunk_master getHeight] }]
set ::taps {}
set ::gate_taps {}

proc tap_of { x } {
  upvar #0 core core tap_width tap_width
  return [expr { min($::env(TRUNK_TAPS) - 1, max(0, int(($x - [$core xMin]) / $tap_width))) }]
}

foreach sink $sinks {
  lappend tap_sinks([tap_of [lindex $sink 1]]) [lindex $sink 0]
}

proc trunk_node { block master input from_x from_y low high } {
  upvar #0 core core tap_width tap_width trunk_y trunk_y trunk_step step tap_sinks tap_sinks
  set used 0
  for { set tap $low } { $tap < $high } { incr tap } {
    incr used [info exists tap_sinks($tap)]
  }
  if { !$used } {
    return
  }
  set x [expr { round([$core xMin] + $tap_width * ($low + $high) / 2.0) }]
  set net [clock_hop $block $master trunk $input $from_x $from_y $x $trunk_y $step]
  if { $high - $low == 1 } {
    # A tap's clock gates hang on a tap of their own beside it, with no tree
    # of the builder's: the builder's tree to two or three gates took three
    # buffers that run in idle, and the gates are timed by padding below them.
    set gates {}
    set others {}
    foreach iterm $tap_sinks($low) {
      if { [[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL) } {
        lappend gates $iterm
      } else {
        lappend others $iterm
      }
    }
    set gate_net $net
    if { [llength $others] } {
      set tap_input [[[[$net getFirstOutput] getInst] findITerm A] getNet]
      set gate_net [clock_buffer $block $master gate_tap $tap_input $x $trunk_y]
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $net
      }
      lappend ::taps $net
    }
    foreach iterm $gates {
      $iterm disconnect
      $iterm connect $gate_net
    }
    if { [llength $gates] } {
      lappend ::gate_taps $gate_net
    }
    return
  }
  set middle [expr { ($low + $high) / 2 }]
  trunk_node $block $master $net $x $trunk_y $low $middle
  trunk_node $block $master $net $x $trunk_y $middle $high
}

set root [odb::dbInst_create $block $trunk_master clock_root_buffer]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net
place_beside $root [expr { $clock_x - [$trunk_master getWidth] / 2 }] $top_row
trunk_node $block $trunk_master $root_net $clock_x $top_row 0 $::env(TRUNK_TAPS)
puts "[llength $sinks] sinks on [llength $::taps] register taps and [llength $::gate_taps] gate taps, trunk at y [ord::dbu_to_microns $trunk_y] um, $::clock_buffers(trunk) trunk buffers"
detailed_placement

# tap and gate trees
# The builder gets the register taps, the nets behind every clock gate and
# the ring clock as roots, so that it leaves the trunk and the gate taps as
# they are. Liberty allows a
# fanout of 8, also on clock nets. Wires are taken as CTS_WIRE_LAYER, since
# the platform's clock wire estimate is about four times the Metal3 to Metal5
# routes.
set roots [lmap net $::taps { $net getName }]
foreach gate [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == output"] {
    lappend roots [get_full_name [get_nets -of_objects $pin]]
  }
}
lappend roots [[[$block findBTerm ring_clk] getNet] getName]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -clk_nets $roots -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets

# tree buffers off the partitions
# The builder moves branch points out of the partition blockages, some of
# them below the die. Each such buffer is put back just north of the
# partition row, where the branch's sinks are.
set partition_top [tcl::mathfunc::max {*}[lmap inst [instances_of $block $::env(PARTITION)] { [$inst getBBox] yMax }]]
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [[$inst getBBox] yMin] >= $partition_top } {
    continue
  }
  if { [[$inst getMaster] getName] ni $::env(CTS_BUFFERS) } {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr { max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth])) }] $partition_top
  incr moved
}
puts "$moved tree buffers moved north of the partitions"
detailed_placement

# far registers of a leaf
# The builder can hang a register 200 um and more from the buffer of its leaf
# (u_power_unit.input_data[0] 909 um away). The net-repair stage then gave
# such registers a buffer of their own, which made them the latest registers
# of the tree, up to 0.45 ns after the mean, and the register skew 0.682 ns
# against 0.6. Each register that far from its leaf buffer moves to the
# nearest leaf of the same root that has room for it and stands within
# 200 um; a leaf whose registers are all farther then moves to their centre.
set far_limit [ord::microns_to_dbu 200]
proc leaf_root { net roots } {
  while { [$net getName] ni $roots } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUFFERS) } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}
proc is_register_clock { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [[$iterm getMTerm] getName] eq "CLK" && [$master getName] ne $::env(CLOCK_GATE_CELL) \
    && [$master isCoreAutoPlaceable] }]
}
proc distance { a_x a_y b_x b_y } {
  return [expr { abs($a_x - $b_x) + abs($a_y - $b_y) }]
}
set leaves [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] ne "CLOCK" || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUFFERS) } {
    continue
  }
  set registers [lsearch -all -inline [lmap iterm [$net getITerms] { expr { [is_register_clock $iterm] ? $iterm : "" } }] ?*]
  if { ![llength $registers] } {
    continue
  }
  set root [leaf_root $net $roots]
  if { $root ne "" } {
    dict lappend leaves $root $net
  }
}
set rehung 0
set leaves_moved 0
dict for { root nets } $leaves {
  foreach net $nets {
    lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
    foreach iterm [$net getITerms] {
      if { ![is_register_clock $iterm] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance [distance $leaf_x $leaf_y $x $y]
      if { $best_distance <= $far_limit } {
        continue
      }
      foreach other $nets {
        if { $other eq $net || [llength [$other getITerms]] - 1 >= $::env(CTS_CLUSTER_SIZE) } {
          continue
        }
        lassign [[$other getFirstOutput] getAvgXY] found other_x other_y
        set other_distance [distance $other_x $other_y $x $y]
        if { $other_distance <= $far_limit && $other_distance < $best_distance } {
          set best $other
          set best_distance $other_distance
        }
      }
      if { $best ne "" } {
        $iterm disconnect
        $iterm connect $best
        incr rehung
      }
    }
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set places {}
    set near 0
    foreach iterm [$net getITerms] {
      if { $iterm eq $driver } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend places [list $iterm $x $y]
      if { ![is_register_clock $iterm] || [distance $leaf_x $leaf_y $x $y] <= $far_limit } {
        set near 1
      }
    }
    if { !$near && [llength $places] } {
      set x [expr { round([tcl::mathop::+ 0.0 {*}[lmap place $places { lindex $place 1 }]] / [llength $places]) }]
      set y [expr { round([tcl::mathop::+ 0.0 {*}[lmap place $places { lindex $place 2 }]] / [llength $places]) }]
      set buffer [$driver getInst]
      place_beside $buffer [expr { $x - [[$buffer getMaster] getWidth] / 2 }] $y
      incr leaves_moved
    }
  }
}
# Registers still that far, where no near leaf has room, get a new leaf
# buffer among them on the input net of their own leaf, beside it in the
# tree, so that no level is added.
set split 0
dict for { root nets } $leaves {
  foreach net $nets {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set far {}
    foreach iterm [$net getITerms] {
      if { [is_register_clock $iterm] } {
        lassign [$iterm getAvgXY] found x y
        if { [distance $leaf_x $leaf_y $x $y] > $far_limit } {
          lappend far [list $iterm $x $y]
        }
      }
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    if { ![llength $far] || [llength [$input getITerms]] - 1 >= $::env(CTS_CLUSTER_SIZE) } {
      continue
    }
    set x [expr { round([tcl::mathop::+ 0.0 {*}[lmap place $far { lindex $place 1 }]] / [llength $far]) }]
    set y [expr { round([tcl::mathop::+ 0.0 {*}[lmap place $far { lindex $place 2 }]] / [llength $far]) }]
    set leaf_net [clock_buffer $block [$buffer getMaster] leaf $input $x $y]
    foreach place $far {
      [lindex $place 0] disconnect
      [lindex $place 0] connect $leaf_net
    }
    incr split
  }
}
puts "$rehung far registers hung on a nearer leaf, $leaves_moved leaf buffers moved to their far registers, $split new leaves among far registers"
detailed_placement

# clock nets over the fanout limit
# On a small gated tree the builder can drive all 16 leaf buffers from its
# root buffer. That buffer is copied onto its own input net, and the loads are
# shared among the copies by location, so that no level is added.
proc location_groups { sinks size } {
  if { [llength $sinks] <= $size } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $wide ? 1 : 2 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [location_groups [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [location_groups [lrange $sorted $half end] $size]]
}

proc group_centre { group } {
  set count [llength $group]
  return [list [expr { round([tcl::mathop::+ 0.0 {*}[lmap sink $group { lindex $sink 1 }]] / $count) }] \
    [expr { round([tcl::mathop::+ 0.0 {*}[lmap sink $group { lindex $sink 2 }]] / $count) }]]
}

set copies 0
set copied_inputs {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] ne "CLOCK" || $driver eq "NULL" } {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if { [llength $loads] <= $::env(CTS_CLUSTER_SIZE) } {
    continue
  }
  set inst [$driver getInst]
  if { [$inst findITerm A] eq "NULL" } {
    error "[$net getName]: [llength $loads] loads on [$inst getName] ([[$inst getMaster] getName]), which is not a buffer"
  }
  set input [[$inst findITerm A] getNet]
  set places [lmap load $loads { concat $load [lrange [$load getAvgXY] 1 2] }]
  set groups [location_groups $places $::env(CTS_CLUSTER_SIZE)]
  if { [llength [$input getITerms]] + [llength $groups] - 2 > $::env(CTS_CLUSTER_SIZE) } {
    error "[$net getName]: [llength $loads] loads, and no room on [$input getName] for copies of its driver"
  }
  puts "[$net getName]: [llength $loads] loads in [llength $groups] groups"
  foreach group [lrange $groups 1 end] {
    lassign [group_centre $group] x y
    set copy_net [clock_buffer $block [$inst getMaster] copy $input $x $y]
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $copy_net
    }
    # a gate tap's copy is a gate tap too, where the branches are balanced
    if { $net in $::gate_taps } {
      lappend ::gate_taps $copy_net
    }
    incr copies
  }
  lassign [group_centre [lindex $groups 0]] x y
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y
  lappend copied_inputs $input
}
puts "$copies copies of clock buffers over the fanout limit"

# A clock gate drives the buffer and its copies. The gate is a one-drive cell,
# and where it stood 280 um from them its output slew was 0.50 ns against the
# tree's 0.4 ns limit, so a gate whose output was shared among copies moves to
# the centre of its loads again, as before the tree was built.
set gates_moved 0
foreach input $copied_inputs {
  set driver [$input getFirstOutput]
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::env(CLOCK_GATE_CELL) } {
    continue
  }
  set places {}
  foreach load [$input getITerms] {
    if { [$load isInputSignal] } {
      lappend places [concat $load [lrange [$load getAvgXY] 1 2]]
    }
  }
  lassign [group_centre $places] x y
  set gate [$driver getInst]
  lassign [$gate getLocation] old_x old_y
  place_beside $gate [expr { $x - [[$gate getMaster] getWidth] / 2 }] $y
  puts [format "clock gate %s moved %.1f um to the centre of its %d loads" [$gate getName] \
    [ord::dbu_to_microns [expr { abs($x - [[$gate getMaster] getWidth] / 2 - $old_x) + abs($y - $old_y) }]] [llength $places]]
  incr gates_moved
}
puts "$gates_moved clock gates moved to their copied buffers"
detailed_placement

# branch balance
# The builder balances each root's own tree but not the trees against each
# other, so a gate with 10 registers is clocked up to 1.2 ns before the
# estimator's inner gates. Each branch head (a clock gate, or the first buffer
# of a tap's or the ring clock's ungated registers) is padded, a buffer at its
# input and a clock gate at its output, until the mean arrival of the registers it clocks directly comes within half
# a fine stage of the latest branch of its clock: CLOCK_PAD_CELL stages for
# whole multiples of CLOCK_PAD_DELAY, then CLOCK_DELAY_BUFFER stages of 0.13 ns,
# as one takes at the slow corner with the next stage beside it. Outer heads are padded before the heads below
# them, and each level is measured again for a second, fine pass.
set_propagated_clock [all_clocks]
set root_names [concat [lmap net [concat $::taps $::gate_taps] { $net getName }] [[[$block findBTerm ring_clk] getNet] getName]]

# heads from the register up to its root, nearest first
proc branch_heads { iterm roots } {
  set heads {}
  set below $iterm
  while { 1 } {
    set net [$iterm getNet]
    set driver [expr { [$net getName] in $roots ? "NULL" : [$net getFirstOutput] }]
    if { $driver eq "NULL" } {
      if { ![llength $heads] || [lindex $heads end] ne $below } {
        lappend heads $below
      }
      return $heads
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input ne "NULL" } {
      lappend heads $input
    } else {
      set input [$inst findITerm A]
      if { [string match *_regs [$net getName]] } {
        lappend heads $input
      }
    }
    set below $input
    set iterm $input
  }
}

# mean arrival of each head's own registers, the latest such mean at or below
# each head, and each head's level from the root
proc branch_figures { clock roots } {
  estimate_parasitics -placement
  set arrivals [dict create]
  set chains [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set heads [branch_heads $iterm $roots]
    dict lappend arrivals [lindex $heads 0] [get_property $pin arrival_max_rise]
    dict set chains [lindex $heads 0] $heads
  }
  set means [dict create]
  set latest [dict create]
  set levels [dict create]
  dict for { head values } $arrivals {
    set mean [expr { [tcl::mathop::+ 0.0 {*}$values] / [llength $values] }]
    dict set means $head $mean
    set chain [dict get $chains $head]
    set depth [llength $chain]
    for { set index 0 } { $index < $depth } { incr index } {
      set above [lindex $chain $index]
      dict set levels $above [expr { $depth - 1 - $index }]
      if { ![dict exists $latest $above] || [dict get $latest $above] < $mean } {
        dict set latest $above $mean
      }
    }
  }
  return [list $means $latest $levels]
}

# A clock gate's padding stands below it, on its output, so that it stops
# with the registers that the gate clocks: above it, it ran in idle.
proc pad_head { block master head count } {
  set inst [$head getInst]
  lassign [$inst getLocation] x y
  if { [[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) } {
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
    foreach load $loads {
      $load disconnect
    }
    for { set i 0 } { $i < $count } { incr i } {
      set net [clock_buffer $block $master pad $net $x $y]
    }
    foreach load $loads {
      $load connect $net
    }
    return
  }
  set input [$head getNet]
  $head disconnect
  for { set i 0 } { $i < $count } { incr i } {
    set input [clock_buffer $block $master pad $input $x $y]
  }
  $head connect $input
}

set coarse_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
set fine_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set fine_delay 0.13
foreach clock [all_clocks] {
  lassign [branch_figures $clock $root_names] means latest levels
  set target [tcl::mathfunc::max {*}[dict values $means]]
  for { set level 0 } { $level < 4 } { incr level } {
    foreach pass { coarse fine } {
      lassign [branch_figures $clock $root_names] means latest levels
      set stages 0
      dict for { head level_of } $levels {
        if { $level_of != $level } {
          continue
        }
        set deficit [expr { $target - [dict get $latest $head] }]
        if { $pass eq "coarse" } {
          set count [expr { int(floor($deficit / $::env(CLOCK_PAD_DELAY))) }]
          set master $coarse_master
        } else {
          set count [expr { int(round($deficit / $fine_delay)) }]
          set master $fine_master
        }
        if { $count > 0 } {
          pad_head $block $master $head $count
          incr stages $count
        }
      }
      puts [format "%s level %d, %s pass: %d stages toward %.3f ns" [get_full_name $clock] $level $pass $stages $target]
    }
  }
  lassign [branch_figures $clock $root_names] means latest levels
  puts [format "%s: %d branches, means %.3f to %.3f ns" [get_full_name $clock] [dict size $means] \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}
detailed_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency

save_stage 4_1_cts
