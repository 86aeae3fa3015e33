# parasitics of a routed stage, in a session of their own
# extract_parasitics drops the router's patches from the database in memory,
# so the stage that uses the SPEF reads the database again.
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
read_db $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE).spef
