# One pass of net repairs on a routed stage, with that stage's extracted
# parasitics. It runs three times: 5_4_eco_nets on 5_3_eco, 5_5_eco_nets on
# 5_4_eco_nets and 5_6_eco_nets on 5_5_eco_nets. Each pass judges the routes
# that the one before left:
# in a build with one pass, the output of u_power_unit.power_data[27] (a scan
# neighbour and a load each about 0.6 mm away) read 0.279 pF of wire at
# sign-off's slow scaling on the routes of 5_3_eco, and 0.299 pF on the final
# routes, which with its pins made 304.6 fF against 300.
set eco_from [expr { [info exists ::env(ECO_NETS_FROM)] ? $::env(ECO_NETS_FROM) : "5_3_eco" }]
set eco_stage [expr { [info exists ::env(ECO_NETS_STAGE)] ? $::env(ECO_NETS_STAGE) : "5_4_eco_nets" }]
# later passes name their cells apart from the first's
set eco_prefix [expr { [info exists ::env(ECO_NETS_PREFIX)] ? $::env(ECO_NETS_PREFIX) : "" }]
set hold_margin [expr { [info exists ::env(ECO_NETS_LAST)] ? $::env(ECO_FINAL_HOLD_MARGIN) : 0.05 }]
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
# parasitics as sign-off reads them
# The extraction rules are nominal, and sign-off scales every capacitance by
# 1.12 at the slow corner and 0.88 at the fast one.
proc scale_last { line factor } {
  set line [string trimright $line]
  set split [string last " " $line]
  return "[string range $line 0 $split][format %.6g [expr { [string range $line [expr { $split + 1 }] end] * $factor }]]"
}

proc scale_spef { source target factor } {
  set input [open $source]
  set output [open $target w]
  set in_caps 0
  while { [gets $input line] >= 0 } {
    if { [string index $line 0] eq "*" } {
      set in_caps [string equal -length 4 $line "*CAP"]
      if { [string equal -length 6 $line "*D_NET"] } {
        set line [scale_last $line $factor]
      }
    } elseif { $in_caps && $line ne "" } {
      set line [scale_last $line $factor]
    }
    puts $output $line
  }
  close $input
  close $output
}

load_stage $eco_from 1 {
  foreach corner $::env(CORNERS) factor {1.12 0.88} {
    set spef $::env(RESULTS_DIR)/${eco_from}_$corner.spef
    scale_spef $::env(RESULTS_DIR)/$eco_from.spef $spef $factor
    read_spef -corner $corner $spef
  }
}

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Every edit follows the start of incremental routing, so that the global
# router routes the new and changed nets.
remove_fillers
source $::env(PROJECT_ROOT)/flow/elkins_dpe/record_routing.tcl
with_record_macros_open {
  global_route -start_incremental
}

# drivers of long nets
# The ECO's repair sizes new buffers without wire parasitics, so on a long
# net it splits off the near loads and leaves the long wire on the driver,
# which then read up to 1.08 pF against 0.6. Each driver of a net with a
# capacitance or slew miss gets a buf_16 beside it that takes the whole net.
utl::teeStringBegin
report_check_types -max_capacitance -max_slew -violators
set report [utl::teeStringEnd]
set drivers {}
foreach line [split $report \n] {
  if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name $driver] 1
  }
}

set master [[ord::get_db] findMaster sg13g2_buf_16]
set index 0
dict for { name unused } $drivers {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master "${eco_prefix}net_driver_$index"]
  set output [odb::dbNet_create $block "${eco_prefix}net_driver_${index}_out"]
  if { $buffer eq "NULL" || $output eq "NULL" } {
    error "${eco_prefix}net_driver_$index exists already"
  }
  foreach load [$net getITerms] {
    if { $load ne $iterm } {
      $load disconnect
      $load connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [lindex [$inst getLocation] 1]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "$index long nets get a buffer beside their driver"

# far sinks of clock leaves
# The tree builder can hang a register 0.9 mm from the other sinks of its
# leaf, whose clock pin then read 217 ps of slew at the typical corner
# against 150. Sinks over 300 um from the leaf driver get a buf_8 of their
# own, placed among them. 0.16 ns at the slow corner stands for 150 ps at the
# typical one.
set clock_master [[ord::get_db] findMaster sg13g2_buf_8]
set far_limit [ord::microns_to_dbu 300]
set slow_leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] > 0.16 } {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set slow_leaves [$net getName] $net
  }
}
set leaves 0
dict for { name net } $slow_leaves {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach load [$net getITerms] {
    lassign [$load getAvgXY] found x y
    if { $load ne $driver && abs($x - $driver_x) + abs($y - $driver_y) > $far_limit } {
      lappend far [list $load $x $y]
    }
  }
  if { ![llength $far] } {
    continue
  }
  set buffer [odb::dbInst_create $block $clock_master "${eco_prefix}clock_leaf_$leaves"]
  set output [odb::dbNet_create $block "${eco_prefix}clock_leaf_${leaves}_out"]
  if { $buffer eq "NULL" || $output eq "NULL" } {
    error "${eco_prefix}clock_leaf_$leaves exists already"
  }
  $output setSigType CLOCK
  foreach entry $far {
    [lindex $entry 0] disconnect
    [lindex $entry 0] connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set x [expr { round([tcl::mathop::+ 0.0 {*}[lmap entry $far { lindex $entry 1 }]] / [llength $far]) }]
  set y [expr { round([tcl::mathop::+ 0.0 {*}[lmap entry $far { lindex $entry 2 }]] / [llength $far]) }]
  $buffer setLocation [expr { $x - [$clock_master getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
  incr leaves
}
puts "$leaves clock leaves get a buffer among their far sinks"

# slow drivers on setup paths
# Sizing keeps each net's wires, so the extracted parasitics stay valid for
# it.
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap"

# hold after the new drivers
# A driver of a long net can stand next to a macro pin: in the first 64-row
# build u_power_record1's A_DIN[30] then missed its hold time by 0.073 ns at
# the fast corner. Hold is repaired once the drivers are in, with the nets
# that they split timed without wire, which only makes their paths shorter.
# The last pass repairs to ECO_FINAL_HOLD_MARGIN: the two before left the
# top at +0.066 ns of hold at sign-off, under release 1.1's +0.070 ns.
repair_timing -hold -hold_margin $hold_margin

# The last pass repairs slew and capacitance after it.
if { [info exists ::env(ECO_NETS_LAST)] } {
  source $::env(PROJECT_ROOT)/flow/elkins_dpe/eco_nets_last.tcl
}

# diodes for partition pins that a new buffer parted from theirs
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
global_connect

# nets to route again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] } {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for { name net } $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $touched] nets routed again"
global_route -end_incremental

source $::env(PLATFORM_DIR)/fastroute.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/${eco_stage}_drc.rpt -droute_end_iter 64 -verbose 1
set rounds 0
while { $rounds < $::env(ANTENNA_ROUNDS) && [repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)] } {
  incr rounds
  detailed_placement
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/${eco_stage}_drc.rpt -droute_end_iter 64 -verbose 1
}
if { [info exists ::env(ECO_NETS_LAST)] } {
  source $::env(PROJECT_ROOT)/flow/scripts/cumulative_antennas.tcl
  puts "[repair_cumulative_antennas $block $::env(REPORTS_DIR)/${eco_stage}_antennas.rpt $eco_prefix \
    $::env(REPORTS_DIR)/${eco_stage}_drc.rpt] rounds of diodes for cumulative antenna ratios"
}
if { [check_antennas] } {
  error "antenna violations are left after $rounds rounds of repair"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage $eco_stage
