yosys -import

set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $liberty
read_liberty -lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
foreach file [exec python3 -c {import json; print(" ".join(json.load(open("designs/elkins_dpe.json"))["files"]))}] {
  read_verilog -sv $file
}

# The partition is hardened, so it stays a black box as in the flow.
blackbox dpe_channel
hierarchy -check -top elkins_dpe

# every unit mapped on its own
synth -top elkins_dpe
dfflibmap -liberty $liberty
abc -liberty $liberty
opt_clean -purge
tee -o $::env(UNIT_REPORT) stat -liberty $liberty
