# a clock-path slew limit below the tree's, so that the clock report must
# fail on slew
set_max_transition 0.1 -clock_path [get_clocks clk]
