source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 3_3_place

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# clock tree
# The tree builder must reconnect the root gates, so they are freed while it
# runs. Liberty allows a fanout of 8, also on clock nets.
set root_gates [root_clock_gates]
unset_dont_touch $root_gates
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets
set_dont_touch $root_gates
detailed_placement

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
