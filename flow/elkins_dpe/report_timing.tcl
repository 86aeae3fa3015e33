# slow-corner setup in the functional mode, as sign-off constrains it
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set ::clock_tree_built 0
read_sdc $::env(PROJECT_ROOT)/constraints/elkins_dpe.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_func_slow.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
puts [exec head -2 $report]
