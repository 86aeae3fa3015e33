source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_3_pdn

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

# centre of the pins of one instance or of the ports whose names match
proc pin_centre { block inst pattern } {
  set xs {}
  set ys {}
  if { $inst eq "" } {
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        set box [$bterm getBBox]
        lappend xs [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
        lappend ys [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
  } else {
    foreach iterm [$inst getITerms] {
      if { [string match $pattern [[$iterm getMTerm] getName]] } {
        set box [$iterm getBBox]
        lappend xs [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
        lappend ys [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
  }
  if { ![llength $xs] } {
    error "no pin matches $pattern"
  }
  set x_sum [tcl::mathfunc::double [expr [join $xs +]]]
  set y_sum [tcl::mathfunc::double [expr [join $ys +]]]
  return [list [expr { $x_sum / [llength $xs] }] [expr { $y_sum / [llength $ys] }]]
}

# pipeline registers of the long buses
# Wire length alone leaves the placer free to put the stages of a chain of
# registers anywhere along it, and it tends to stack them at one end, which
# leaves one long hop. Each bus stage is therefore fixed at its share of the
# way for global placement, one bit a row, and legalized later with the rest.
set row_height 3.78
set core [$block getCoreArea]
set strip_bottom 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PARTITION) } {
    set strip_bottom [expr { max($strip_bottom, [microns [[$inst getBBox] yMax]]) }]
  }
}
set stage_bottom [expr { $strip_bottom + 2 * $row_height }]

# The bus stages stack down from the strip's top, so that a bus passes a
# record macro on Metal5 over it rather than in the band under it.
proc stage_top_bottom { width } {
  upvar #0 core core row_height row_height
  return [expr { [microns [$core yMax]] - (2 + $width) * $row_height }]
}

# Register names keep the bus and the bit, as in u_power_unit.bus1_data[17],
# with the brackets escaped in the database.
proc place_stage { block bus width sources targets fraction bottom } {
  set placed 0
  foreach inst [$block getInsts] {
    set name [string map [list \\ ""] [$inst getName]]
    if { [string first "$bus\[" $name] != 0 || ![regexp {^[^\[]*\[(\d+)\]\$_DFF} $name -> bit] } {
      continue
    }
    set lane [expr { $bit / $width }]
    lassign [lindex $sources $lane] x0 y0
    lassign [lindex $targets $lane] x1 y1
    set x [expr { $x0 + $fraction * ($x1 - $x0) }]
    set y [expr { $bottom + ($bit % $width) * 3.78 }]
    foreach keepout $::record_keepouts {
      lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
      if { $x > $keep_x0 && $x < $keep_x1 && $bottom + $width * 3.78 > $keep_y0 } {
        set x [expr { $x - $keep_x0 < $keep_x1 - $x ? $keep_x0 - 2.0 : $keep_x1 + 2.0 }]
      }
    }
    $inst setLocation [ord::microns_to_dbu [expr { round($x / 0.48) * 0.48 }]] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    incr placed
  }
  if { !$placed } {
    error "no register of $bus"
  }
  return $placed
}

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PARTITION) } {
    lappend partitions [list $inst [microns [[$inst getBBox] xMin]]]
  }
}
set partitions [lmap entry [lsort -real -index 1 $partitions] { lindex $entry 0 }]
set records {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(RECORD_SRAM) } {
    lappend records [list $inst [microns [[$inst getBBox] xMin]]]
  }
}
set records [lmap entry [lsort -real -index 1 $records] { lindex $entry 0 }]

# A stage column that would stand in a record macro's keep-out moves to its
# nearer side.
set ::record_keepouts {}
foreach inst $records {
  set box [$inst getBBox]
  lappend ::record_keepouts [list [expr { [microns [$box xMin]] - $::env(RECORD_HALO_X) }] \
    [expr { [microns [$box yMin]] - $::env(RECORD_HALO_SOUTH) }] \
    [expr { [microns [$box xMax]] + $::env(RECORD_HALO_X) }] [microns [$box yMax]]]
}

# ADC samples: west-edge registers, two bus stages, partition input register
set adc [pin_centre $block "" adc_*]
set sources [lrepeat 4 $adc]
set targets [lmap inst $partitions { pin_centre $block $inst in_data* }]
set count [place_stage $block u_adc_pipeline.bus_data 12 $sources $targets [expr { 1 / 3.0 }] [stage_top_bottom 12]]
incr count [place_stage $block u_adc_pipeline.channel_data 12 $sources $targets [expr { 2 / 3.0 }] [stage_top_bottom 12]]

# Channel outputs: partition output register, top input register and two bus
# stages to each pair's power multiplier, which sits east of its record macro.
set sources [lmap inst $partitions { pin_centre $block $inst out_data* }]
set targets {}
foreach lane {0 1 2 3} {
  set record_east [microns [[[lindex $records [expr { $lane / 2 }]] getBBox] xMax]]
  lappend targets [list [expr { $record_east + $::env(RECORD_HALO_X) }] $stage_bottom]
}
incr count [place_stage $block u_power_unit.input_data 16 $sources $targets [expr { 1 / 3.0 }] [stage_top_bottom 16]]
incr count [place_stage $block u_power_unit.bus1_data 16 $sources $targets [expr { 2 / 3.0 }] [stage_top_bottom 16]]

# Record reads: the estimator's reference and target registers, behind the
# channel select, stand side by side in the middle of the strip beside its
# multipliers, so that the first multiply stage stays local.
set middle [microns [expr { ([$core xMin] + [$core xMax]) / 2 }]]
foreach bus {u_skew_estimator.reference u_skew_estimator.target} offset {-10.0 10.0} {
  set target [list [list [expr { $middle + $offset }] $stage_bottom]]
  incr count [place_stage $block $bus 16 $target $target 1.0 $stage_bottom]
}
puts "$count bus registers placed along their buses"

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# the bus registers are legalized with the other cells
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}

# macro output registers beside their macros
# A record macro output may drive 64 fF. The placer put the register of one
# output 219 um from its pin (73.4 fF at sign-off's slow corner), since its
# loads pull it west. Each cell that a record macro output drives, and each
# register behind such a cell, moves next to the pin, in the first row outside the
# macro's keep-out on the pin's edge, and is legalized with the rest.
set row [ord::microns_to_dbu $row_height]
set reach [ord::microns_to_dbu 20]
set halo [ord::microns_to_dbu $::env(RECORD_HALO_SOUTH)]
set moved 0
set loads_found 0
proc is_register { inst } {
  return [expr { [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isCoreAutoPlaceable] }]
}
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getName] ne $::env(RECORD_SRAM) } {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set outside [expr { $y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $halo - $row : [$box yMax] + $row }]
    set cells {}
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { $load eq $iterm || ![$load isInputSignal] || ![[$inst getMaster] isCoreAutoPlaceable] } {
        continue
      }
      lappend cells $inst
      if { ![is_register $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            foreach next [[$output getNet] getITerms] {
              if { [$next isInputSignal] && [is_register [$next getInst]] } {
                lappend cells [$next getInst]
              }
            }
          }
        }
      }
    }
    incr loads_found [llength $cells]
    foreach inst $cells {
      lassign [$inst getLocation] cell_x cell_y
      if { abs($cell_x - $x) + abs($cell_y - $outside) <= $reach } {
        continue
      }
      $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $outside
      incr moved
    }
  }
}
if { !$loads_found } {
  error "no cell is driven by a record macro output"
}
puts "$moved of $loads_found cells driven by record macro outputs moved beside their pins"

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# supplies of the new cells
global_connect

save_stage 3_1_global_place
