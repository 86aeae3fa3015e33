source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_5_pdn

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# channels kept free of other logic
# No vertical layer crosses a macro, so a cell in a channel that talks to the
# logic above must route out through the exit. Soft blockages keep the global
# placer out of the channels, and only the cells that serve the lower macro
# are put there afterwards.
set channels [sram_channels]
foreach stack $channels {
  [odb::dbBlockage_create $block {*}[lindex $stack 1]] setSoft
}

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# cells of the lower macros into their channels
# Tie cells and the registers that take the read data go beside the pin they
# serve, with the ties of those registers, and the detailed placer legalizes
# them there.
proc move_beside { inst x channel } {
  lassign $channel x0 y0 x1 y1
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr { max($x0, min($x1 - $width, $x - $width / 2)) }] $y0
}

set moved 0
foreach stack $channels {
  lassign $stack lower channel
  foreach pin [$lower getITerms] {
    set net [$pin getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set x [expr { ([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2 }]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { $inst eq $lower || [$inst isFixed] } {
        continue
      }
      set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
      set register [expr { [[$other getMTerm] getName] eq "D" && [$pin isOutputSignal] }]
      if { !$tie && !$register } {
        continue
      }
      move_beside $inst $x $channel
      incr moved
      foreach register_pin [$inst getITerms] {
        set register_net [$register_pin getNet]
        if { !$register || $register_net eq "NULL" || ![$register_pin isInputSignal] } {
          continue
        }
        foreach driver [$register_net getITerms] {
          if { [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
            move_beside [$driver getInst] $x $channel
            incr moved
          }
        }
      }
    }
  }
}
puts "$moved cells moved into the sram channels"

estimate_parasitics -placement
report_worst_slack -max
report_tns

# supplies of the new cells
global_connect

save_stage 3_1_global_place
