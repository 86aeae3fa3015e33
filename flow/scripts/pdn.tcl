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
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOPMETAL1_WIDTH) \
  -pitch $::env(PDN_TOPMETAL1_PITCH) -offset [expr { $::env(PDN_TOPMETAL1_PITCH) / 4.0 }]
set row_height 3.78
set metal5_offset [expr { (round($::env(PDN_METAL5_PITCH) / 4.0 / $row_height) + 0.5) * $row_height }]
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_METAL5_WIDTH) \
  -pitch $::env(PDN_METAL5_PITCH) -offset $metal5_offset

# end straps
# The regular pattern leaves one rail far from each end of the core, where
# the SRAM stacks and their channels lie (VDD 57 um from the west end, VSS
# 73 um from the east end). That rail gets one more strap at each end of
# the strip, near the core edge. pdngen refuses a strap whose offset and
# width together exceed the core width, so the east one stands a strap width
# from the edge. It also silently drops a strap that lies within 3 um of its
# neighbour, so each is looked for afterwards.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set strip_west $core_east
set strip_east $core_west
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set strip_west [expr { min($strip_west, [ord::dbu_to_microns [[$inst getBBox] xMin]]) }]
    set strip_east [expr { max($strip_east, [ord::dbu_to_microns [[$inst getBBox] xMax]]) }]
  }
}
set topmetal1_width $::env(PDN_TOPMETAL1_WIDTH)
set topmetal1_pitch $::env(PDN_TOPMETAL1_PITCH)
set regular {}
set centre [expr { $core_west + $topmetal1_pitch / 4.0 }]
set net VSS
while { $centre + $topmetal1_width / 2.0 < $core_east } {
  lappend regular [list $net $centre]
  set centre [expr { $centre + $topmetal1_pitch / 2.0 }]
  set net [expr { $net eq "VSS" ? "VDD" : "VSS" }]
}
set end_straps {}
if { $strip_west - $core_west < $topmetal1_pitch / 2.0 } {
  lappend end_straps [list [lindex $regular 1 0] [expr { $core_west + 1.0 + $topmetal1_width / 2.0 }]]
}
set edge_straps {}
if { $core_east - $strip_east < $topmetal1_pitch / 2.0 } {
  set net [lindex $regular end-1 0]
  set centre [expr { $core_east - $topmetal1_width }]
  set next [expr { [lindex $regular end 1] + $topmetal1_pitch / 2.0 }]
  # pdngen also places the next strap of the pattern when its west side lies in the core, and an
  # end strap that overlaps it is dropped; that strap then serves as the end strap
  if { $next - $topmetal1_width / 2.0 < $core_east && $next - $centre < $topmetal1_width } {
    lappend edge_straps [list $net $next]
  } else {
    lappend end_straps [list $net $centre]
  }
}
foreach strap $end_straps {
  lassign $strap net centre
  puts [format "end strap %s on TopMetal1 at x %.2f" $net $centre]
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $topmetal1_width \
    -pitch $topmetal1_pitch -offset [expr { $centre - $core_west }] -number_of_straps 1
}

# The rail stacks keep the five cuts a row that they had under 2.2 um straps,
# since wider stacks would take Metal2 to Metal4 tracks from the router.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PDN_RAIL_VIA_COLUMNS)
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid
# The macros carry their supplies on Metal4 and block Metal1 to Metal4, so
# Metal5 straps cross every Metal4 supply pin and rise to TopMetal1. The
# array supply pins cover only 19 um of the macro height, which the pitch
# must leave a VDD strap on.
# The grid's halo is 1 um short of the placement halo in y. pdngen puts no
# rail stack inside it, and at the full 5 um the first VSS rail above the
# lower capture macro, which just touches the halo, had none over its whole
# length and fed the channel's cells from the west end only.
define_pdn_grid -name sram -macro -cells [list $::env(COEF_SRAM) $::env(RECORD_SRAM)] \
  -voltage_domains CORE -halo [list $::env(MACRO_HALO_X) [expr { $::env(MACRO_HALO_Y) - 1.0 }]]
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_MACRO_METAL5_WIDTH) \
  -pitch $::env(PDN_MACRO_METAL5_PITCH) -offset [expr { $::env(PDN_MACRO_METAL5_PITCH) / 2.0 }]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach strap [concat $end_straps $edge_straps] {
  lassign $strap net centre
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
           && abs([ord::dbu_to_microns [expr { [$box xMin] + [$box xMax] }]] / 2.0 - $centre) < 0.01 } {
        set found 1
      }
    }
  }
  if { !$found } {
    error "end strap of $net at x $centre is missing"
  }
}

save_stage 2_5_pdn
