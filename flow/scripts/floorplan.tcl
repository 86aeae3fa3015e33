source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 1_synth

set db [ord::get_db]
set block [ord::get_db_block]

# tie cells, one for each load
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]
repair_tie_fanout -separation $::env(TIE_SEPARATION) \
  [get_lib_pins */$tie_high/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) \
  [get_lib_pins */$tie_low/[lindex $::env(TIELO_CELL_AND_PORT) 1]]

# buffers left by abc
if { $::env(REMOVE_ABC_BUFFERS) } {
  remove_buffers
}

# root clock gates stay as written
# Gates that synthesis inferred carry names of the form _123_, and the gates
# written in the RTL keep their instance path.
set root_gates {}
foreach gate [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)" *] {
  if { ![regexp {^_[0-9]+_$} [get_full_name $gate]] } {
    lappend root_gates $gate
  }
}
if { ![llength $root_gates] } {
  error "no root clock gate in the netlist"
}

# Buffers on the common test enable and gate enable of each root gate let
# the resizer repair those nets without touching the gate.
set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
foreach gate $root_gates {
  set inst [sta::sta_to_db_inst $gate]
  foreach pin {SCE GATE} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 2 } {
      continue
    }
    set name "[$inst getName]_[string tolower $pin]"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set isolated [odb::dbNet_create $block $name]
    $iterm disconnect
    $iterm connect $isolated
    [$buffer findITerm [lindex $::env(MIN_BUF_CELL_AND_PORTS) 1]] connect $net
    [$buffer findITerm [lindex $::env(MIN_BUF_CELL_AND_PORTS) 2]] connect $isolated
  }
}
set_dont_touch $root_gates
puts "root clock gates: [lmap gate $root_gates { get_full_name $gate }]"

# area after scan replacement
# Every flop is counted at the area of its scan twin, which the next stage
# puts in its place.
set cell_count 0
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set coef_width 0.0
set record_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    if { [$master getName] eq $::env(COEF_SRAM) } {
      set coef_width [ord::dbu_to_microns [$master getWidth]]
    } elseif { [$master getName] eq $::env(RECORD_SRAM) } {
      set record_width [ord::dbu_to_microns [$master getWidth]]
    }
    continue
  }
  incr cell_count
  set cell_area [expr { $cell_area + $area }]
  set twin NULL
  if { [regsub {^sg13g2_df} [$master getName] {sg13g2_sdf} twin_name] } {
    set twin [$db findMaster $twin_name]
  }
  if { $twin ne "NULL" } {
    set area [expr { [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]] }]
  }
  set scan_area [expr { $scan_area + $area }]
}
if { $coef_width == 0.0 || $record_width == 0.0 } {
  error "the netlist lacks a $::env(COEF_SRAM) or a $::env(RECORD_SRAM)"
}
puts [format "logic cells without abc buffers: %d, %.0f um2" $cell_count $cell_area]
puts [format "cells after scan replacement: %.0f um2, macros: %.0f um2" $scan_area $macro_area]

# core outline
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set ratio $::env(CORE_ASPECT_RATIO)
set core_area [expr { ($scan_area + $macro_area) / $utilization }]
set core_width [expr { sqrt($core_area * $ratio) }]
set strip [expr { $coef_width + $record_width + $::env(MACRO_EXIT) + 2 * $::env(MACRO_HALO_X) }]
puts [format "sram strip %.1f um, core width at %.0f%% utilization %.1f um" $strip $::env(CORE_UTILIZATION) $core_width]
if { $core_width < $strip } {
  puts [format "the sram strip does not fit: the core grows to %.1f um at %.1f:1" $strip $ratio]
  set core_width $strip
}
set site_width 0.48
set row_height 3.78
set core_width [expr { ceil($core_width / $site_width - 1e-6) * $site_width }]
set core_height [expr { ceil($core_width / $ratio / $row_height - 1e-6) * $row_height }]
set margin_x [expr { ceil($::env(CORE_MARGIN) / $site_width - 1e-6) * $site_width }]
set margin_y [expr { ceil($::env(CORE_MARGIN) / $row_height - 1e-6) * $row_height }]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr { $core_width + 2 * $margin_x }] [expr { $core_height + 2 * $margin_y }]] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
puts [format "core %.2f x %.2f um, planned utilization %.1f%%" $core_width $core_height \
  [expr { 100.0 * ($scan_area + $macro_area) / ($core_width * $core_height) }]]

source $::env(PLATFORM_DIR)/make_tracks.tcl

save_stage 2_1_floorplan
