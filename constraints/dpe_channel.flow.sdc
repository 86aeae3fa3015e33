# main clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# clock tree slew, at every corner
set_max_transition 0.4 -clock_path [get_clocks clk]

# scan_en and scan_mode are left free, so the flow also repairs hold on the
# shift paths, which the sign-off modes split by case analysis.

source constraints/common.sdc
set main [at_mean_arrival clk]

# partition inputs and outputs
# Both ends of every partition port are registers. The top's buses run up to
# about 5 mm, so 5.0 ns of the cycle is left to the top on each port.
set partition_inputs [get_ports {in_valid in_data[*] acq_run cap_start cfg_req cfg_write cfg_addr[*]
  cfg_wdata[*] rec_read rec_addr[*] dly_load dly_int[*] dly_frac[*]}]
set partition_outputs [get_ports {out_valid out_data[*] cfg_ack cfg_rdata[*] cfg_status[*] rec_data[*]}]
set_input_delay {*}$main -max 5.0 $partition_inputs
set_input_delay {*}$main -min 0.0 $partition_inputs
set_output_delay {*}$main -max 5.0 $partition_outputs
set_output_delay {*}$main -min 0.0 $partition_outputs

# scan ports
set_input_delay {*}$main -max 2.083 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$main -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$main -max 2.083 [get_ports {scan_out[*]}]
set_output_delay {*}$main -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous and enters only the reset synchronizer. Its
# assertion is bounded to one clock period, and it has no hold check.
set_input_delay {*}$main -max 2.083 [get_ports rst_n]
set_max_delay -ignore_clock_latency 8.333 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
