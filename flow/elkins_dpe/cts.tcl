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

# register tree
# The tree builder must reconnect the root gates, so they are freed while it
# runs. Liberty allows a fanout of 8, also on clock nets. The tree is built
# on the resistance and capacitance of CTS_WIRE_LAYER, since the platform's
# clock wire estimate is about four times the Metal3 to Metal5 routes.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
unset_dont_touch $root_gates
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets
set_dont_touch $root_gates

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

save_stage 4_1_cts
