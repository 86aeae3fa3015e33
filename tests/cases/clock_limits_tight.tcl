# limits that no built tree meets, so that the clock report must fail on
# insertion delay, skew and the partitions' lead
dict set clock_limits dpe_channel insertion 1.0
dict set clock_limits dpe_channel skew 0.1
dict set clock_limits elkins_dpe insertion 1.0
dict set clock_limits elkins_dpe skew 0.1
dict set clock_limits elkins_dpe lead 0.01
