source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 3_2_scan_chains

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# buffers at the channel mouths
# Every net between a channel and the rest of the core gets a buffer at the
# channel's mouth, so its route runs along the channel and out through the
# exit instead of across a macro, which the global router cannot detour.
set channels [sram_channels]
set buffer_master [$db findMaster $::env(CHANNEL_BUFFER)]
set row_height [ord::microns_to_dbu 3.78]
set buffers 0
foreach stack $channels {
  lassign $stack lower channel mouth
  lassign $channel x0 y0 x1 y1
  set rows [expr { max(1, ($y1 - $y0) / $row_height) }]
  set nets {}
  foreach inst [$block getInsts] {
    if { $inst ne $lower && ![in_channel $inst $channel] } {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set nets [$net getId] $net
      }
    }
  }
  dict for { id net } $nets {
    set inside {}
    set outside {}
    set driver_inside 0
    set macro_driver ""
    set clock 0
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if { [[$pin getMTerm] getName] in {CLK A_CLK GCLK} } {
        set clock 1
      }
      set here [expr { $inst eq $lower || [in_channel $inst $channel] }]
      if { $here } {
        lappend inside $pin
        if { [$pin isOutputSignal] } {
          set driver_inside 1
          if { $inst eq $lower } {
            set macro_driver $pin
          }
        }
      } else {
        lappend outside $pin
      }
    }
    set ports [$net getBTerms]
    if { $clock || (![llength $outside] && ![llength $ports]) } {
      continue
    }
    set moving [expr { $driver_inside ? [concat $outside $ports] : $inside }]
    set name "channel_buffer_$buffers"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    foreach item $moving {
      $item disconnect
      $item connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    # A macro output cannot drive the run along the channel to its mouth
    # (64 fF at most on the record macros), so its buffer sits at the pin.
    if { $macro_driver ne "" } {
      lassign [$macro_driver getAvgXY] found pin_x pin_y
      $buffer setLocation [expr { $pin_x - [$buffer_master getWidth] / 2 }] $y0
    } else {
      set column [expr { $mouth < $x0 ? -($buffers / $rows + 1) : $buffers / $rows }]
      set x [expr { $mouth + $column * [$buffer_master getWidth] }]
      $buffer setLocation $x [expr { $y0 + ($buffers % $rows) * $row_height }]
    }
    $buffer setPlacementStatus PLACED
    incr buffers
  }
}
puts "$buffers buffers at the sram channel mouths"

estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design
detailed_placement

# setup repair
estimate_parasitics -placement
# Buffers at the sram channel mouths must stay, so no move removes buffers.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap,buffer"
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect

# reports
check_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 3_3_place
