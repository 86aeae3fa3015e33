create_clock -name clk -period 8.333 [get_ports clk]

# The views carry the partition's own timing only. Port drivers, loads,
# uncertainty and derates are left to the top, which applies its own to
# every arc of the model.
