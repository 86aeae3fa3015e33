source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis, flat
set synth_args [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# register names
splitnets
yosys rename -wire t:*DFF*
opt -purge

# clock gates on register enables
# Gates are inferred before flip-flop mapping, so every enable that holds at
# least CLOCK_GATE_MIN_REGISTERS flops loses its feedback mux.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)

# test enable of every gate
# The inferred gates come with SCE tied low. Each one is moved to the scan
# enable port, so shift opens every gate as the explicit root gates do.
set scan_enable [string trim [tee -q -s result.string select -list w:$::env(SCAN_ENABLE_PORT)]]
if { $scan_enable eq "" } {
  error "no port $::env(SCAN_ENABLE_PORT) in $::env(DESIGN_NAME)"
}
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)] {
  connect -port [lindex [split $gate /] 1] SCE $::env(SCAN_ENABLE_PORT)
}
yosys cd ..

# flip-flops
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

setundef -zero

# logic mapping
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(CLOCK_GATE_CELL)
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
