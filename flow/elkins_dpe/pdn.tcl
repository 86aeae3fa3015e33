source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_2_scan

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 inside a partition is the partition's own, so an obstruction
# over each partition stops the vertical TopMetal1 straps there, and they
# feed only the strip and the channels. Their pitch divides the partition
# pitch, which puts one VDD and VSS pair in the middle of every channel. The
# offset is the VDD strap's centre line. A pair that reaches within the
# spacing of a partition loses its VDD strap in the channel, and pdngen
# leaves a 1.64 um sliver in its place.
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PARTITION) } {
    lappend partitions [list $inst [ord::dbu_to_microns [[$inst getBBox] xMin]]]
  }
}
set partitions [lmap entry [lsort -real -index 1 $partitions] { lindex $entry 0 }]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst $partitions {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $topmetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set west_box [[lindex $partitions 0] getBBox]
set next_box [[lindex $partitions 1] getBBox]
set partition_pitch [ord::dbu_to_microns [expr { [$next_box xMin] - [$west_box xMin] }]]
set channel_middle [ord::dbu_to_microns [expr { ([$west_box xMax] + [$next_box xMin]) / 2 }]]
set topmetal1_width $::env(PDN_TOPMETAL1_WIDTH)
set topmetal1_spacing $::env(PDN_TOPMETAL1_SPACING)
set topmetal1_pitch [expr { round($partition_pitch / $::env(PDN_TOPMETAL1_PER_PARTITION) * 200) / 200.0 }]
set topmetal1_offset [expr { $channel_middle - $core_x - ($topmetal1_width + $topmetal1_spacing) / 2.0 }]
set topmetal1_offset [expr { $topmetal1_offset - floor($topmetal1_offset / $topmetal1_pitch) * $topmetal1_pitch }]

# TopMetal2 straps in two sets
# A strap across the partitions' north edge can reach neither the partition
# pins, which end below that edge, nor the strip's TopMetal1 straps, which
# end above it, and pdngen leaves it without a via (PDN-0110). The straps
# over the partition row therefore end at the top of the partition pins, and
# the strip has its own set, which starts PDN_TOPMETAL2_EDGE above that edge.
# Each set is stretched over its band at about PDN_TOPMETAL2_PITCH, so a VDD
# and VSS pair lies along both the south and the north core edge, where the
# taps are.
set topmetal2_width $::env(PDN_TOPMETAL2_WIDTH)
set topmetal2_spacing $::env(PDN_TOPMETAL2_SPACING)
set topmetal2_edge $::env(PDN_TOPMETAL2_EDGE)
set pair [expr { 2 * $topmetal2_width + $topmetal2_spacing }]
set core_top [ord::dbu_to_microns [$core yMax]]
set strip_bottom 0.0
set pin_top 0.0
foreach inst $partitions {
  set strip_bottom [expr { max($strip_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]]) }]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set pin_top [expr { max($pin_top, [ord::dbu_to_microns [[$iterm getBBox] yMax]]) }]
  }
}

# bands of the first strap's centre, as offsets from the south core edge
set row_first $topmetal2_edge
set row_last [expr { $pin_top - $core_y - $pair + $topmetal2_width / 2.0 }]
set strip_first [expr { $strip_bottom + $topmetal2_edge - $core_y }]
set strip_last [expr { $core_top - $topmetal2_edge - $core_y - $pair + $topmetal2_width }]
set topmetal2_sets {}
foreach { first last } [list $row_first $row_last $strip_first $strip_last] {
  set count [expr { max(1, round(($last - $first) / $::env(PDN_TOPMETAL2_PITCH))) }]
  set pitch [expr { floor(($last - $first) / $count * 200) / 200.0 }]
  lappend topmetal2_sets [list $first $pitch [expr { $count + 1 }]]
}
puts [format "TopMetal1 straps %.2f um wide at %.2f um" $topmetal1_width $topmetal1_pitch]
foreach set $topmetal2_sets name {partitions strip} {
  lassign $set first pitch count
  puts [format "TopMetal2 straps over the %s: %d pairs %.2f um wide at %.3f um from y %.2f" $name $count \
    $topmetal2_width $pitch [expr { $core_y + $first }]]
}

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
  -pitch $topmetal1_pitch -offset $topmetal1_offset
foreach set $topmetal2_sets {
  lassign $set first pitch count
  add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -spacing $topmetal2_spacing \
    -pitch $pitch -offset $first -number_of_straps $count
}
# The rail stacks keep the ten cuts a row that they had under 4 um straps,
# so the wider straps take no Metal2 to Metal4 tracks from the strip.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PDN_RAIL_VIA_COLUMNS)
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Their supply pins are TopMetal1 straps, joined by vias from the TopMetal2
# straps that cross them.
define_pdn_grid -name partition -macro -cells $::env(PARTITION) -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# record macros
# Their supplies run upright on Metal4, so Metal5 straps cross every supply
# pin and rise to the TopMetal1 straps.
define_pdn_grid -name record -macro -cells $::env(RECORD_SRAM) -voltage_domains CORE \
  -halo [list $::env(RECORD_HALO_X) $::env(RECORD_HALO_X)]
add_pdn_stripe -grid record -layer Metal5 -width $::env(PDN_MACRO_METAL5_WIDTH) \
  -pitch $::env(PDN_MACRO_METAL5_PITCH) -offset [expr { $::env(PDN_MACRO_METAL5_PITCH) / 2.0 }]
add_pdn_connect -grid record -layers {Metal4 Metal5}
add_pdn_connect -grid record -layers {Metal5 TopMetal1}

pdngen

# supply taps
# Each rail is fed at three points on its TopMetal2 strap along the south
# core edge and three on its strap along the north core edge, near one sixth,
# one half and five sixths of the die width.
set die_width [ord::dbu_to_microns [$die dx]]
set taps [open $::env(RESULTS_DIR)/supply_taps.txt w]
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" } {
        lappend straps [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
  set south [tcl::mathfunc::min {*}[lmap strap $straps { lindex $strap 0 }]]
  set north [tcl::mathfunc::max {*}[lmap strap $straps { lindex $strap 0 }]]
  foreach edge [list $south $north] {
    foreach fraction {1 3 5} {
      set x [expr { round($die_width * $fraction / 6.0 / 0.48) * 0.48 }]
      set y ""
      foreach strap $straps {
        lassign $strap y0 y1 x0 x1
        if { $y0 == $edge && $x >= $x0 && $x <= $x1 } {
          set y [expr { ($y0 + $y1) / 2.0 }]
        }
      }
      if { $y eq "" } {
        error "tap of $name at $x is off its TopMetal2 strap"
      }
      puts $taps [format "%s TopMetal2 %.2f %.3f" $name $x $y]
    }
  }
}
close $taps
puts [exec cat $::env(RESULTS_DIR)/supply_taps.txt]

save_stage 2_3_pdn
