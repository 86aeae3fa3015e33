source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 4_cts 1

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# antenna diodes at the partition edge
# The partition abstract has no antenna values, so check_antennas sees
# neither the gates behind its inputs nor the diffusion behind its outputs.
# Every partition input gets a diode beside its pin, and every gate that a
# partition output drives gets one beside it.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diode_places {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(PARTITION) } {
    continue
  }
  set top [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend diode_places [list $net $x [expr { $top + 2 * [$diode_master getHeight] }]]
      continue
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [[[$load getInst] getMaster] isCoreAutoPlaceable] } {
        lassign [$load getAvgXY] found x y
        lappend diode_places [list $net $x [lindex [[$load getInst] getLocation] 1]]
      }
    }
  }
}
set index 0
foreach place $diode_places {
  lassign $place net x y
  set diode [odb::dbInst_create $block $diode_master "partition_antenna_$index"]
  [$diode findITerm $::env(ANTENNA_DIODE_PIN)] connect $net
  $diode setLocation [expr { $x - [$diode_master getWidth] / 2 }] $y
  $diode setPlacementStatus PLACED
  incr index
}
puts "$index antenna diodes at the partition edge"
global_connect
detailed_placement
check_placement -verbose

# global routes
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# timing repair on the routed estimate
estimate_parasitics -global_routing
global_route -start_incremental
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
