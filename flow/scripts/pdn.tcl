source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_4_pins

# supply nets
# global_connect skips cells marked dont_touch, so the root clock gates are
# freed for the connection and marked again afterwards.
set root_gates [root_clock_gates]
unset_dont_touch $root_gates
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_dont_touch $root_gates
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on Metal1 are fed from the TopMetal1 straps, which are also the
# partition's supply pins. A Metal5 strap over a rail, or one wider than
# about 1.4 um, keeps pdngen from stacking vias from nearby rails up to
# TopMetal1 (PDN-0179), so the Metal5 straps are narrow and run between rails.
# The offset gives the strap's centre line, halfway between two rails. A strap
# 0.49 um off a rail left 0.18 um of Metal5 to the via stack of that rail,
# which breaks M5.b (0.21 um) in the kit's deck.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOPMETAL1_WIDTH) \
  -pitch $::env(PDN_TOPMETAL1_PITCH) -offset [expr { $::env(PDN_TOPMETAL1_PITCH) / 4.0 }]
set row_height 3.78
set metal5_offset [expr { (round($::env(PDN_METAL5_PITCH) / 4.0 / $row_height) + 0.5) * $row_height }]
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_METAL5_WIDTH) \
  -pitch $::env(PDN_METAL5_PITCH) -offset $metal5_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid
# The macros carry their supplies on Metal4 and block Metal1 to Metal4, so
# Metal5 straps cross every Metal4 supply pin and rise to TopMetal1. The
# array supply pins cover only 19 um of the macro height, which the pitch
# must leave a VDD strap on.
define_pdn_grid -name sram -macro -cells [list $::env(COEF_SRAM) $::env(RECORD_SRAM)] \
  -voltage_domains CORE -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_MACRO_METAL5_WIDTH) \
  -pitch $::env(PDN_MACRO_METAL5_PITCH) -offset [expr { $::env(PDN_MACRO_METAL5_PITCH) / 2.0 }]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 2_5_pdn
