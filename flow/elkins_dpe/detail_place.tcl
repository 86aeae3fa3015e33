source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 3_2_scan_chains

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# setup repair
# repair_timing strings long chains of rebuffer cells on some side paths of
# the estimator's multipliers and then fails on them. Buffers that only
# drive another buffer are taken out again, and a second round sizes and
# swaps without new buffers.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement

proc is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match rebuffer* [$inst getName]] || ![is_buffer $inst] } {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach pin [$output getITerms] {
    if { [$pin isInputSignal] } {
      lappend loads [$pin getInst]
    }
  }
  set driver NULL
  foreach pin [[[$inst findITerm A] getNet] getITerms] {
    if { [$pin isOutputSignal] } {
      set driver [$pin getInst]
    }
  }
  if { [llength $loads] == 1 && ![llength [$output getBTerms]] && $driver ne "NULL"
       && [is_buffer $driver] && [is_buffer [lindex $loads 0]] } {
    lappend chained [$inst getName]
  }
}
puts "[llength $chained] chained rebuffer cells removed"
if { [llength $chained] } {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap"
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect

# reports
check_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 3_3_place
