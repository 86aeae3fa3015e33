source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 5_1_global_route 1

# filler cells ahead of the router
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

source $::env(PLATFORM_DIR)/fastroute.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas left by the router
# The fillers make room for diodes beside the failing pins, and only the
# nets that the diodes touch are routed again. Each round can leave a net
# that the new routes broke, so the rounds go on until none is left.
set rounds 0
while { [check_antennas] } {
  if { [incr rounds] > $::env(ANTENNA_ROUNDS) } {
    error "antenna violations are left after $::env(ANTENNA_ROUNDS) rounds of repair"
  }
  remove_fillers
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}

save_stage 5_2_route
