source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 5_1_global_route 1

# filler cells ahead of the router
# The filler placer leaves placement blockages empty, so the channels between
# the partitions stay plain.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

source $::env(PLATFORM_DIR)/fastroute.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas left by the router
# The fillers make room for diodes beside the failing pins, and only the
# nets that the diodes touch are routed again. A round can break a net that
# was clean, so rounds go on while the repair, which holds each net
# ANTENNA_MARGIN percent under the rule, still finds one.
set rounds 0
remove_fillers
while { $rounds < $::env(ANTENNA_ROUNDS) && [repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)] } {
  incr rounds
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  remove_fillers
}
filler_placement $::env(FILL_CELLS)
global_connect
if { [check_antennas] } {
  error "antenna violations are left after $rounds rounds of repair"
}

save_stage 5_2_route
