# functional setup and hold at one corner on a stage's database, as sign-off
# constrains it
set corner $::env(REPORT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set block [ord::get_db_block]

# A stage after the tree is timed with propagated clocks, and a routed one
# with extracted parasitics.
set ::clock_tree_built [expr { [$block findInst partition_clock_root] ne "NULL" }]
set routed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The timer sees extracted values only through a SPEF.
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE)_$corner.spef
  write_spef $spef
  read_spef $spef
}
read_sdc $::env(PROJECT_ROOT)/constraints/elkins_dpe.func.sdc
if { !$routed } {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_func_$corner.rpt
set figures {}
foreach side {max min} {
  lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}
set channel [open $report w]
puts $channel [format "%s func %s: clock tree %d, routed %d" $::env(REPORT_STAGE) $corner $::clock_tree_built $routed]
puts $channel [format "setup wns %.3f tns %.3f hold wns %.3f tns %.3f" {*}$figures]
close $channel
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
puts [exec head -2 $report]
