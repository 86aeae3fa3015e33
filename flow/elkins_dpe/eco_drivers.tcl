# Drivers for the nets over their capacitance or slew limit on the routes of
# the last net-repair pass, and nothing else. In the release 1.2 build the
# last pass's slew repair, which judges wires estimated from the placement,
# split a net of u_ring_bridge.access_offset[0] with a sg13g2_buf_1 that the
# routed net then loaded with 318.8 fF against 300 at sign-off's slow scaling,
# and whose 1.48 ns of delay left that path at -0.049 ns of setup. This stage
# reads the extracted routes of 5_6_eco_nets as sign-off scales them, puts a
# buf_16 beside the driver of each net over its limit, or into a record macro
# input over its slew limit less 10 percent, and routes the changed nets. It
# repairs neither hold nor timing, so it adds no hold buffer.
set eco_stage 5_7_eco_drivers
set eco_prefix fourth_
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

load_stage 5_6_eco_nets 1 {
  foreach corner $::env(CORNERS) factor {1.12 0.88} {
    set spef $::env(RESULTS_DIR)/5_6_eco_nets_$corner.spef
    scale_spef $::env(RESULTS_DIR)/5_6_eco_nets.spef $spef $factor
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

# record macro inputs near their slew limit
# The record macros' inputs take at most 0.5952 ns of slew at the slow corner
# (their Liberty limit), and sign-off judges them there. In the release 1.2
# build A_ADDR[7] of u_power_record1, on a delay cell from the hold repair,
# stood under it on these routes and at 0.604 ns on the final ones, after the
# partition-edge diodes of this stage were added to its net. A record macro
# input over the limit less 10 percent gets the same driver as a violator.
set macro_slew_limit [expr { 0.5952 * 0.9 }]
set near_limit 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(RECORD_SRAM) } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "" || [get_property $pin slew_max] <= $macro_slew_limit } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] 1
    }
    incr near_limit
  }
}
puts "$near_limit record macro inputs over [format %.3f $macro_slew_limit] ns of slew"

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

# No partition-edge diodes: each new buffer takes its whole net, diodes
# included, so no pin is parted from its diode. partition_diodes would also
# add one more diode to each guarded record macro input, as every pass before
# did: A_ADDR[7] of u_power_record1 carried seven.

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
source $::env(PROJECT_ROOT)/flow/scripts/cumulative_antennas.tcl
puts "[repair_cumulative_antennas $block $::env(REPORTS_DIR)/${eco_stage}_antennas.rpt $eco_prefix \
  $::env(REPORTS_DIR)/${eco_stage}_drc.rpt] rounds of diodes for cumulative antenna ratios"
if { [check_antennas] } {
  error "antenna violations are left after $rounds rounds of repair"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage $eco_stage
