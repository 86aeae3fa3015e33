source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 5_7_eco_drivers 1

# database and views
# They are written ahead of the extraction, which drops the router's patches.
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
save_stage 6_final

# parasitics and final reports
# The timer sees the extracted values only through the SPEF, read once for
# each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max
report_clock_skew
