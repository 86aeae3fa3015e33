# global route of a stage's database in a session of its own, congestion allowed
# openroad -threads 4 -exit scripts/global_route_probe.tcl with PROBE_ODB, PROBE_OUT and
# PROBE_RECORD_MACROS (block, or open as in the flow)
read_db $::env(PROBE_ODB)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set ::env(RECORD_SRAM) RM_IHPSG13_1P_512x32_c2_bm_bist
source $::env(PROJECT_ROOT)/flow/platform/fastroute.tcl
source $::env(PROJECT_ROOT)/flow/elkins_dpe/record_routing.tcl

set route { global_route -congestion_iterations 5 -allow_congestion -verbose -congestion_report_file $::env(PROBE_OUT).rpt }
switch $::env(PROBE_RECORD_MACROS) {
  block { eval $route }
  open { with_record_macros_open $route }
  default { error "PROBE_RECORD_MACROS is block or open" }
}
write_db $::env(PROBE_OUT).odb
