# slew and capacitance after the last pass's hold repair
# A hold buffer of the last pass left u_power_record1's A_DIN[27] at 0.642 ns
# of slew against 0.595, so that pass repairs slew and capacitance after it.
# The hold buffers leave the global routes of the nets that they split stale,
# and repair_design, which reads a changed net's wire from its global route,
# then stopped on one of them (RSZ-0074, "found route to 1 pins, expected 2").
# The global router therefore routes the changed nets first, and a new
# incremental session takes the edits that follow.
global_route -end_incremental
with_record_macros_open {
  global_route -start_incremental
}
repair_design -slew_margin 15 -cap_margin 15
