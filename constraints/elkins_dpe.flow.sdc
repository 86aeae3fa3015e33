# main clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 33.333 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# clock tree slew, at every corner
set_max_transition 0.4 -clock_path [get_clocks {clk ring_clk}]

# scan_en and scan_mode are left free, so the flow also repairs hold on the
# shift paths, which the sign-off modes split by case analysis.

source constraints/common.sdc
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# adc inputs, west edge
set adc_inputs [get_ports {adc_valid adc_data0[*] adc_data1[*] adc_data2[*] adc_data3[*]}]
set_input_delay {*}$main -max 3.75 $adc_inputs
set_input_delay {*}$main -min 0.0 $adc_inputs

# stream outputs, east edge
set stream_outputs [get_ports {stream_valid stream_data[*]}]
set_output_delay {*}$main -max 4.2 $stream_outputs
set_output_delay {*}$main -min 0.0 $stream_outputs

# ring ports, north edge
set_input_delay {*}$ring -max 13.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 13.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports, a quarter of the period of the chain's clock
# scan_en and scan_mode fan out to every scan flop of the four partitions,
# which takes up to 6 ns inside a partition at the slow corner. The sign-off
# holds them by case analysis in func and gives them 30 ns in shift, so the
# flow times them from the port edge over one main-clock period.
set main_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$main -max 2.083 $main_scan_inputs
set_input_delay {*}$main -min 0.0 $main_scan_inputs
set_input_delay {*}$main -max 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$main -min 0.0 [get_ports {scan_en scan_mode}]
set_output_delay {*}$main -max 2.083 $main_scan_outputs
set_output_delay {*}$main -min 0.0 $main_scan_outputs
set_input_delay {*}$ring -max 8.333 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 8.333 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[4]}]

# resets
# rst_n and ring_rst_n are asynchronous and enter only their reset
# synchronizers. Each assertion is bounded to one period of its clock, and
# neither has a hold check.
set_input_delay {*}$main -max 2.083 [get_ports rst_n]
set_input_delay {*}$ring -max 8.333 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 8.333 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 33.333 -from [get_ports ring_rst_n]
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
