# slew and capacitance after the last pass's hold repair
# A hold buffer of the last pass left u_power_record1's A_DIN[27] at 0.642 ns
# of slew against 0.595, so that pass repairs slew and capacitance after it.
# Inside the incremental routing session, repair_design reads a changed net's
# wire from its global route, and in the release 1.2 build it stopped on a
# net that a hold buffer had split, whose three pins lie within 8 um
# (RSZ-0074, "found route to 1 pins, expected 2"), also after the global
# router had routed the changed nets again. It therefore judges every net on
# wires estimated from the placement, which reach each pin. No later step of
# the pass reads timing.
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
