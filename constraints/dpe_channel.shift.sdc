# shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# clock tree slew, at every corner
set_max_transition 0.4 -clock_path [get_clocks clk]

# shift mode
# scan_mode holds every reset released, and scan_en selects the scan input of
# every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
set main [at_mean_arrival clk]

# every port at a quarter of the shift period
set timed_inputs [get_ports {in_valid in_data[*] acq_run cap_start cfg_req cfg_write cfg_addr[*]
  cfg_wdata[*] rec_read rec_addr[*] dly_load dly_int[*] dly_frac[*] scan_en scan_mode scan_in[*]}]
set timed_outputs [get_ports {out_valid out_data[*] cfg_ack cfg_rdata[*] cfg_status[*] rec_data[*] scan_out[*]}]
set_input_delay {*}$main -max 10.0 $timed_inputs
set_input_delay {*}$main -min 0.0 $timed_inputs
set_output_delay {*}$main -max 10.0 $timed_outputs
set_output_delay {*}$main -min 0.0 $timed_outputs

# reset
# rst_n is asynchronous and enters only the reset synchronizer. Its
# assertion is bounded to one shift period, and it has no hold check.
set_input_delay {*}$main -max 10.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
