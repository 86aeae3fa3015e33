# ECO on the routed top
# The last slew, capacitance, setup and hold misses are repaired on the
# extracted parasitics of the routed stage, as in the partition's ECO. Cells
# that the repair leaves alone are locked while the new and resized ones are
# legalised, and then the whole top is routed again.
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 5_2_route 1 {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
  }
}

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Margins, the same at both levels. The sign-off's slow corner reads the
# extracted capacitance times 1.12, so slew and capacitance are repaired 15%
# inside their limits. Hold gets 0.05 ns, since sign-off's fast corner reads
# the capacitance times 0.88.
set slew_margin 15
set cap_margin 15
set setup_margin 0.02
set hold_margin 0.05
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# The resizer sizes its new buffers without wire parasitics here (EST-0027),
# and chose buf_1 for a 0.1 pF run to an SRAM pin, so the weakest buffers are
# barred in this stage.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}

remove_fillers
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# buffers driving slew misses on the extracted wires
# The repair above sees the extracted wires only through the timer, not in
# its own estimates, and left a buf_2 on a 0.13 pF run to an SRAM pin at 0.61
# ns against 0.595 at sign-off. The wires are read again with the slow
# corner's capacitance scaled as sign-off scales it, and each buffer that
# drives a pin over 90% of the SRAMs' limit becomes a buf_8.
set spef $::env(RESULTS_DIR)/5_3_eco_slow.spef
set input [open $::env(RESULTS_DIR)/5_2_route.spef]
set text [read $input]
close $input
if { ![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line unit name] } {
  error "no *C_UNIT line in 5_2_route.spef"
}
set output [open $spef w]
puts -nonewline $output [string map [list $line "*C_UNIT [expr { $unit * 1.12 }] $name"] $text]
close $output
unset text
read_spef -corner [lindex $::env(CORNERS) 0] $spef
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_buf_[124]$} $master] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set worst 0
  foreach load [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr { max($worst, [get_property $load slew_max]) }]
  }
  if { $worst > 0.9 * 0.5952 } {
    puts [format "%s (%s) drives %.3f ns, now sg13g2_buf_8" [$inst getName] $master $worst]
    $inst swapMaster $strong
    incr upsized
  }
}
puts "$upsized buffers upsized for slew"

# timing after the upsizing
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin

# diodes for partition pins that the repair parted from theirs
source $::env(PROJECT_ROOT)/flow/elkins_dpe/partition_diodes.tcl
puts "[partition_diodes $block] antenna diodes added at the partition edge"

# legalise new and resized cells only
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
         && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# nets to route again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] } {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
set fillers [lmap name $::env(FILL_CELLS) { string cat $name }]
set removed 0
dict for { name entry } $before {
  if { [$block findInst $name] eq "NULL" && [lindex $entry 0] ni $fillers } {
    incr removed
  }
}
# every net routed again
# The partition routes only the touched nets again. At the top the ECO
# touches gated clock nets, and the incremental global router could not fit
# them with their non-default rule: it kept relaxing the rule and did not
# finish, while a fresh global route of the whole top has no overflow.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $changed cells new, resized or moved, $removed removed, every net routed again"
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PROJECT_ROOT)/flow/elkins_dpe/record_routing.tcl
with_record_macros_open {
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
set rounds 0
while { $rounds < $::env(ANTENNA_ROUNDS) && [repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)] } {
  incr rounds
  detailed_placement
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
if { [check_antennas] } {
  error "antenna violations are left after $rounds rounds of repair"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage 5_3_eco
