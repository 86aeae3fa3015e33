source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_2_scan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set site_width 0.48
set row_height 3.78

proc macros_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  if { [llength $found] != 2 } {
    error "expected two instances of $master_name, found [llength $found]"
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

proc grid_up { value origin pitch } {
  return [expr { $origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch }]
}

# sram strip along the south edge
# Each pair is stacked with both macros facing north (MX puts the pins of the
# lower edge on top). The lower macro's pins face the channel under the upper
# macro, and its nets leave through the exit between the stacks. No vertical
# layer crosses a macro, so the stacks sit at the two ends of the core and
# the exit takes all the width that the floorplan leaves over.
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
set orientation $::env(MACRO_ORIENTATION)
set core_right [ord::dbu_to_microns [$core xMax]]
foreach { master_name channel } [list $::env(COEF_SRAM) $::env(COEF_CHANNEL) $::env(RECORD_SRAM) $::env(RECORD_CHANNEL)] {
  set y $core_y
  foreach inst [macros_of $block $master_name] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if { $master_name eq $::env(COEF_SRAM) } {
      set x $core_x
    } else {
      set x [expr { $core_x + floor(($core_right - $width - $core_x) / $site_width + 1e-6) * $site_width }]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "%s (%s) at %.2f %.2f %s" [$inst getName] $master_name $x $y $orientation]
    set y [grid_up [expr { $y + $height + $channel }] $core_y $row_height]
  }
}

# keep-outs
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

save_stage 2_3_macros
