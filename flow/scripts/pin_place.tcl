source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_3_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_top [ord::dbu_to_microns [$die yMax]]
set track 0.48

proc bus_index { name } {
  if { [regexp {\[(\d+)\]$} $name -> index] } {
    return $index
  }
  return -1
}

# pins in data-flow order
# Each group takes its ports in the order listed, buses from bit 0 up.
set groups {}
set placed {}
foreach group $::env(PIN_GROUPS) {
  set names {}
  foreach pattern $group {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $placed $name] < 0 } {
        lappend matched $name
      }
    }
    if { ![llength $matched] } {
      error "pin pattern $pattern matches no port"
    }
    set matched [lsort -command { apply { { a b } {
      expr { [bus_index $a] - [bus_index $b] }
    } } } $matched]
    lappend names {*}$matched
    lappend placed {*}$matched
  }
  lappend groups $names
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    error "port [$bterm getName] is in no pin group"
  }
}

# even spread along the north edge
# A gap of eight pin pitches separates the groups.
set gap 8
set slots [expr { [llength $placed] + $gap * ([llength $groups] - 1) + 2 }]
set pitch [expr { floor($die_width / $slots / $track) * $track }]
set x [expr { round(($die_width - ($slots - 3) * $pitch) / 2.0 / $track) * $track }]
foreach names $groups {
  foreach name $names {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x [expr { $die_top - 0.5 }]] \
      -pin_size {0.2 1.0} -force_to_die_boundary -placed_status
    set x [expr { $x + $pitch }]
  }
  set x [expr { $x + $gap * $pitch }]
}
puts [format "%d pins on the north edge at a pitch of %.2f um" [llength $placed] $pitch]

save_stage 2_4_pins
