# main clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# clock tree slew, at every corner
set_max_transition 0.4 -clock_path [get_clocks {clk ring_clk}]

# shift mode
# scan_mode holds every reset released, and scan_en selects the scan input of
# every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# every port at a quarter of the shift period
set main_inputs [get_ports {adc_valid adc_data0[*] adc_data1[*] adc_data2[*] adc_data3[*] scan_en scan_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set main_outputs [get_ports {stream_valid stream_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[4]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[4]}]
set_input_delay {*}$main -max 10.0 $main_inputs
set_input_delay {*}$main -min 0.0 $main_inputs
set_output_delay {*}$main -max 10.0 $main_outputs
set_output_delay {*}$main -min 0.0 $main_outputs
set_input_delay {*}$ring -max 10.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 10.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# resets
# rst_n and ring_rst_n are asynchronous and enter only their reset
# synchronizers. Each assertion is bounded to one shift period, and neither
# has a hold check.
set_input_delay {*}$main -max 10.0 [get_ports rst_n]
set_input_delay {*}$ring -max 10.0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# clk and ring_clk are asynchronous. Every path between them enters a
# two-flop synchronizer or carries data held stable by a synchronized
# handshake, so each is bounded to one main clock period without clock
# latency and has no hold check.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
