source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 4_cts 1

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# antenna diodes at the partition edge
source $::env(PROJECT_ROOT)/flow/elkins_dpe/partition_diodes.tcl
puts "[partition_diodes $block] antenna diodes at the partition edge"
global_connect
detailed_placement
check_placement -verbose

# global routes
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PROJECT_ROOT)/flow/elkins_dpe/record_routing.tcl
with_record_macros_open {
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
}

# timing repair on the routed estimate
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "[partition_diodes $block] antenna diodes added at the partition edge after repair"
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# antennas
repair_antennas -ratio_margin $::env(ANTENNA_MARGIN) -iterations 3
check_antennas
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max

save_stage 5_1_global_route
