source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 4_cts 1

set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# timing repair on the routed estimate
# Hold at the sram pins and on the scan paths moves once wires are known, so
# both checks are repaired again with the global routes kept up to date.
estimate_parasitics -global_routing
global_route -start_incremental
# The SRAM data inputs allow 0.595 ns of slew at the slow corner and 0.476 ns
# at the typical one, and long routes to the upper coefficient macro broke
# both, so slew is repaired with a margin that covers the typical corner.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# antennas
repair_antennas -iterations 3
check_antennas
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max

save_stage 5_1_global_route
