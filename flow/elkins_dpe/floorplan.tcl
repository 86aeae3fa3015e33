source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 1_synth

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

proc instances_of { block master_name count } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

proc snap { value pitch } {
  return [expr { round($value / $pitch) * $pitch }]
}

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

# outline
# The partitions stand in one row on the south core edge with plain channels
# between them, and the strip of the top's own logic spans the row above them.
set partitions [instances_of $block $::env(PARTITION) 4]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set channel [expr { floor($::env(PARTITION_CHANNEL) / $site_width + 1e-6) * $site_width }]
set core_width [expr { 4 * $partition_width + 3 * $channel }]
set partition_rows [expr { ceil($partition_height / $row_height - 1e-6) }]
set core_height [expr { ($partition_rows + $::env(STRIP_ROWS)) * $row_height }]
set margin_x [expr { ceil($::env(CORE_MARGIN) / $site_width - 1e-6) * $site_width }]
set margin_y [expr { ceil($::env(CORE_MARGIN) / $row_height - 1e-6) * $row_height }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set strip_bottom [expr { $margin_y + $partition_height }]
set core_top [expr { $margin_y + $core_height }]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at %.2f %.2f" $die_width $die_height \
  $core_width $core_height $margin_x $margin_y]
puts [format "strip %.2f um tall from y %.2f, channels %.2f um" [expr { $core_top - $strip_bottom }] \
  $strip_bottom $channel]

# partitions, west to east, pins north
# The plain channels between them are keep-outs, since every partition pin
# faces the strip and no cell belongs there.
set x $margin_x
set channels {}
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  puts [format "%s at %.2f %.2f, %.2f x %.2f um" [$inst getName] $x $margin_y $partition_width $partition_height]
  set x [expr { $x + $partition_width + $channel }]
  if { $inst ne [lindex $partitions end] } {
    lappend channels [list [expr { $x - $channel }] $margin_y $x $strip_bottom]
  }
}

# power-record macros
# Each stands flush with the north core edge, unrotated so that its pins face
# south, over the channel east of the partition that RECORD_CHANNELS names.
# Over a channel a macro covers only the partitions' end pins, so the band
# under it carries far fewer nets than over a partition's middle.
set record_macros [instances_of $block $::env(RECORD_SRAM) 2]
set record_master [[lindex $record_macros 0] getMaster]
set record_width [ord::dbu_to_microns [$record_master getWidth]]
set record_height [ord::dbu_to_microns [$record_master getHeight]]
set record_y [expr { $core_top - $record_height }]
if { [llength $::env(RECORD_CHANNELS)] != [llength $record_macros] } {
  error "RECORD_CHANNELS names [llength $::env(RECORD_CHANNELS)] channels for [llength $record_macros] record macros"
}
set keepouts {}
foreach inst $record_macros index $::env(RECORD_CHANNELS) {
  set middle [expr { $margin_x + ($index + 1) * ($partition_width + $channel) - $channel / 2.0 }]
  set x [snap [expr { $middle - $record_width / 2.0 }] $site_width]

  # The west partition's output samples stay clear of the keep-out, so that
  # their bus rises beside the macro rather than running along the band.
  set west [lindex $partitions $index]
  lassign [$west getLocation] west_x west_y
  set out_east 0.0
  foreach mterm [$partition_master getMTerms] {
    if { [string match out_data* [$mterm getName]] } {
      set out_east [expr { max($out_east, [ord::dbu_to_microns [expr { $west_x + [[$mterm getBBox] xMax] }]]) }]
    }
  }
  set x [expr { max($x, [snap [expr { $out_east + $::env(RECORD_HALO_X) + 2 * $site_width }] $site_width]) }]
  place_macro -macro_name [$inst getName] -location [list $x $record_y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  puts [format "%s at %.2f %.2f, over the channel at x %.2f" [$inst getName] $x $record_y $middle]
  lappend keepouts [list [expr { $x - $::env(RECORD_HALO_X) }] [expr { $record_y - $::env(RECORD_HALO_SOUTH) }] \
    [expr { $x + $record_width + $::env(RECORD_HALO_X) }] $core_top]
}

# rows and keep-outs
# The partition abstracts block Metal1 up to their north edge, so the row
# above each partition is cut with the rows under every macro. The record
# macros also keep the rows beside them and the band in front of their pins
# free of cells.
proc cut_rows_at { block box } {
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if { [$bbox yMax] <= $y0 || [$bbox yMin] >= $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1 } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$bbox xMin]
    set row_x1 [$bbox xMax]
    set row_y [$bbox yMin]
    odb::dbRow_destroy $row
    set west_sites [expr { ($x0 - $row_x0) / $site_width }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr { $row_x0 + (($x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width }]
    set east_sites [expr { ($row_x1 - $east_x) / $site_width }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

cut_rows -halo_width_x 0 -halo_width_y $row_height
foreach keepout $keepouts {
  set box [lmap value $keepout { ord::microns_to_dbu $value }]
  odb::dbBlockage_create $block {*}$box
  cut_rows_at $block $box
}

# row breaks
# Tie diffusion and n-wells of abutting cells merge along a row, and the
# kit's latch-up and well rules slow down steeply with the length of the
# merged shapes: the strip's 5 mm rows kept those rules running for hours.
# The strip's rows therefore break over the middle of each channel and each
# partition, with a gap that keeps the n-wells apart.
set break_gap [expr { $::env(ROW_BREAK_SITES) * $site_width }]
set breaks {}
for { set index 0 } { $index < 4 } { incr index } {
  set partition_x [expr { $margin_x + $index * ($partition_width + $channel) }]
  lappend breaks [expr { $partition_x + $partition_width / 2.0 }]
  if { $index < 3 } {
    lappend breaks [expr { $partition_x + $partition_width + $channel / 2.0 }]
  }
}
foreach middle $breaks {
  set x0 [snap [expr { $middle - $break_gap / 2.0 }] $site_width]
  set box [lmap value [list $x0 $strip_bottom [expr { $x0 + $break_gap }] $core_top] { ord::microns_to_dbu $value }]
  cut_rows_at $block $box
}
puts [format "strip rows broken at %d places, %.2f um gaps" [llength $breaks] $break_gap]

# The channels keep their rows under a placement blockage. Without rows the
# detailed placer's padding check fails on the partitions beside them.
foreach channel $channels {
  odb::dbBlockage_create $block {*}[lmap value $channel { ord::microns_to_dbu $value }]
}

# pins
# Metal3 pins on the west and east edges, in the strip's part of each edge,
# and Metal4 pins on the north edge.
proc bus_index { name } {
  if { [regexp {\[(\d+)\]$} $name -> index] } {
    return $index
  }
  return -1
}

proc ports_matching { block patterns placed } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && $name ni $placed && $name ni $names } {
        lappend matched [$bterm getName]
      }
    }
    if { ![llength $matched] } {
      error "pin pattern $pattern matches no free port"
    }
    lappend names {*}[lsort -command { apply { { a b } { expr { [bus_index $a] - [bus_index $b] } } } } $matched]
  }
  return $names
}

set pitch $::env(SIDE_PIN_PITCH)
set placed {}
foreach { edge patterns } [list west $::env(WEST_PINS) east $::env(EAST_PINS)] {
  set names [ports_matching $block $patterns $placed]
  set span [expr { ([llength $names] - 1) * $pitch }]
  set y [snap [expr { ($strip_bottom + $core_top + $span) / 2.0 }] 0.42]
  if { $y - $span < $strip_bottom } {
    error "$edge pins need [format %.1f $span] um, more than the strip's part of the edge"
  }
  set x [expr { $edge eq "west" ? 0.5 : $die_width - 0.5 }]
  foreach name $names {
    place_pin -pin_name $name -layer $::env(SIDE_PIN_LAYER) -location [list $x $y] \
      -pin_size {1.0 0.2} -force_to_die_boundary -placed_status
    set y [expr { $y - $pitch }]
  }
  lappend placed {*}$names
  puts [format "%d pins on the %s edge, %.1f um" [llength $names] $edge $span]
}

# The scan inputs of the chains through the partitions stand above the scan
# inputs of the first partition. The clock, resets, ring and the ring's scan
# ports form one group at the middle of the north edge, with clk at its
# centre.
set pitch $::env(NORTH_PIN_PITCH)
set first [lindex $partitions 0]
set names {}
set xs {}
foreach iterm [$first getITerms] {
  set name [[$iterm getMTerm] getName]
  if { [string match scan_in* $name] } {
    lappend names $name
    lappend xs [ord::dbu_to_microns [expr { ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 }]]
  }
}
set names [lsort -command { apply { { a b } { expr { [bus_index $a] - [bus_index $b] } } } } $names]
set x [snap [tcl::mathfunc::min {*}$xs] $site_width]
set span [expr { ([llength $names] - 1) * $pitch }]
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  if { $x + $span >= $x0 && $x <= $x1 } {
    set x [snap [expr { $x0 - $pitch - $span }] $site_width]
    puts [format "scan inputs moved west of a record macro to x %.2f" $x]
  }
}
foreach name $names {
  place_pin -pin_name $name -layer $::env(NORTH_PIN_LAYER) -location [list $x [expr { $die_height - 0.5 }]] \
    -pin_size {0.2 1.0} -force_to_die_boundary -placed_status
  set x [expr { $x + $pitch }]
}
lappend placed {*}$names

# The top's own part of chains 0 to 3 runs from east to west, so their scan
# outputs stand at the west end of the north edge.
set names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [string match scan_out* $name] && [bus_index $name] < $::env(PARTITION_CHAINS) } {
    lappend names $name
  }
}
set names [lsort -command { apply { { a b } { expr { [bus_index $a] - [bus_index $b] } } } } $names]
set x [snap [expr { $margin_x + $::env(NORTH_PIN_PITCH) }] $site_width]
foreach name $names {
  place_pin -pin_name $name -layer $::env(NORTH_PIN_LAYER) -location [list $x [expr { $die_height - 0.5 }]] \
    -pin_size {0.2 1.0} -force_to_die_boundary -placed_status
  set x [expr { $x + $pitch }]
}
lappend placed {*}$names

set names [ports_matching $block $::env(NORTH_PINS) $placed]
set clock_index [lsearch -exact $names clk]
set x [snap [expr { $die_width / 2.0 - $clock_index * $pitch }] $site_width]
foreach name $names {
  place_pin -pin_name $name -layer $::env(NORTH_PIN_LAYER) -location [list $x [expr { $die_height - 0.5 }]] \
    -pin_size {0.2 1.0} -force_to_die_boundary -placed_status
  set x [expr { $x + $pitch }]
}
lappend placed {*}$names
puts [format "%d pins on the north edge, clk at x %.2f" [llength $names] [expr { $die_width / 2.0 }]]

foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0 } {
    error "port [$bterm getName] is in no pin group"
  }
}

# Metal4 north pins cannot reach the strip through a record macro.
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [$box yMin]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { $y >= $core_top && $x >= $x0 && $x <= $x1 } {
      error [format "port %s at x %.2f stands over a record macro" [$bterm getName] $x]
    }
  }
}

save_stage 2_1_floorplan
