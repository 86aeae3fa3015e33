source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_1_floorplan

# scan flops
# The power grid stops scan_replace on this kit, so the swap comes first.
# Scan inputs and enables stay open until the chains are stitched by location.
scan_replace

# utilization after the swap
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set used 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [string match sg13g2_sdf* [$master getName]] } {
    incr flops
  }
}
puts [format "scan flops: %d, utilization after scan replacement %.1f%%" $flops [expr { 100.0 * $used / $core_area }]]

save_stage 2_2_scan
