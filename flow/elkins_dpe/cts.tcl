source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 3_3_place

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

proc instances_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

# root gates beside the clock pin
set root_gates [root_clock_gates]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set core [$block getCoreArea]
set x [expr { max([$core xMin], [[$clock_pin getBBox] xMin] - [ord::microns_to_dbu 10]) }]
set y [expr { [$core yMax] - [ord::microns_to_dbu 3.78] }]
foreach gate $root_gates {
  set inst [sta::sta_to_db_inst $gate]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr { $x + [[$inst getMaster] getWidth] + [ord::microns_to_dbu 4.8] }]
}
detailed_placement

# macro clock pins off the tree
# The tree builder puts macro clock pins and clock gates on one tree, adds
# each partition's clock tree path from its view, and then delays only the
# ungated registers to match, which left them 2.5 ns behind the gated ones.
# The partitions therefore get a tree of their own in the next stage, and the
# record macros join the register tree there.
foreach inst [instances_of $block $::env(PARTITION)] {
  [$inst findITerm clk] disconnect
}
foreach inst [instances_of $block $::env(RECORD_SRAM)] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
    [$inst findITerm [get_property $pin lib_pin_name]] disconnect
  }
}

# register groups
# The tree builder clusters no sinks on a clock net of under 200 registers,
# and its leaves then reached the few, scattered ungated registers over up
# to 1.3 mm. They are grouped by location here, each group behind a buffer
# at its centre, so that the tree builder balances the groups as it does
# the clock gates.
proc location_groups { sinks size span } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $size && max($width, $height) <= $span } {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [location_groups [lrange $sorted 0 [expr { $half - 1 }]] $size $span] \
    [location_groups [lrange $sorted $half end] $size $span]]
}

proc sink_places { iterms } {
  set places {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend places [list $iterm $x $y]
  }
  return $places
}

proc group_centre { group } {
  set count [llength $group]
  return [list [expr { round([tcl::mathop::+ 0.0 {*}[lmap sink $group { lindex $sink 1 }]] / $count) }] \
    [expr { round([tcl::mathop::+ 0.0 {*}[lmap sink $group { lindex $sink 2 }]] / $count) }]]
}

proc drive_group { block master name input group } {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  foreach sink $group {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  lassign [group_centre $group] x y
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set clock_net [[$block findBTerm clk] getNet]
set registers {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(CLOCK_GATE_CELL) } {
    lappend registers $iterm
  }
}
set group_master [[ord::get_db] findMaster sg13g2_buf_8]
set group_span [ord::microns_to_dbu 100]
set groups [location_groups [sink_places $registers] $::env(CTS_CLUSTER_SIZE) $group_span]
set index 0
foreach group $groups {
  drive_group $block $group_master "register_group_$index" $clock_net $group
  incr index
}
puts "[llength $registers] ungated registers in $index groups"
detailed_placement

# register tree
# The tree builder must reconnect the root gates, so they are freed while it
# runs. Liberty allows a fanout of 8, also on clock nets. The tree is built
# on the resistance and capacitance of CTS_WIRE_LAYER, since the platform's
# clock wire estimate is about four times the Metal3 to Metal5 routes. The
# macro sinks (gates and register groups) are clustered within 150 um, since
# the default diameter left gates 1.2 mm from their leaf.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
unset_dont_touch $root_gates
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_max_diameter 150 \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets
set_dont_touch $root_gates

# tree buffers off the partitions
# The tree builder moves branch points out of the partition blockages, some
# of them below the die. Each such buffer is put back just north of the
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

# clock nets over the fanout limit
# On a small gated tree the tree builder can drive all 16 leaf buffers from
# the root buffer. The root buffer is copied onto its own input net, and the
# loads are shared among the copies by location, so that no level is added.
set copies 0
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
  set input [[$inst findITerm A] getNet]
  set groups [location_groups [sink_places $loads] $::env(CTS_CLUSTER_SIZE) [ord::microns_to_dbu 1e6]]
  if { [llength [$input getITerms]] + [llength $groups] - 2 > $::env(CTS_CLUSTER_SIZE) } {
    error "[$net getName]: [llength $loads] loads, and no room on [$input getName] for copies of its driver"
  }
  puts "[$net getName]: [llength $loads] loads in [llength $groups] groups"
  foreach group [lrange $groups 1 end] {
    drive_group $block [$inst getMaster] "[$inst getName]_copy_$copies" $input $group
    incr copies
  }
  lassign [group_centre [lindex $groups 0]] x y
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y
}
puts "$copies copies of clock buffers over the fanout limit"
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

save_stage 4_1_cts
