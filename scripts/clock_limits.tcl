# register insertion delay (mean) and skew in ns, at every corner
dict set clock_limits dpe_channel insertion 3.0
dict set clock_limits dpe_channel skew 0.6

# lead is the allowed error of each partition clock pin's lead on the
# top's register mean, against the partition's own insertion delay
dict set clock_limits elkins_dpe insertion 4.5
dict set clock_limits elkins_dpe skew 0.6
dict set clock_limits elkins_dpe lead 0.3
