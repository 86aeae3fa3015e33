# parasitics: a script run in the caller's scope after the database and
# before the SDC, such as the routed stage's read_spef. Port delays that count
# from the mean clock arrival then count from the register that sign-off picks
# on the same routes.
proc load_stage { input { clock_tree_built 0 } { parasitics "" } } {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(RESULTS_DIR)/$input.odb
  if { $parasitics ne "" } {
    uplevel 1 $parasitics
  }

  # Port delays count from the mean clock arrival once the tree is built.
  set ::clock_tree_built $clock_tree_built

  # A constraint that matches nothing stops the flow.
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  if { [regexp {\[WARNING STA-[0-9]+\][^\n]*not found[^\n]*} $messages unmatched] } {
    error "constraint matches nothing: $unmatched"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc root_clock_gates { } {
  set gates {}
  foreach gate [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)" *] {
    if { [[sta::sta_to_db_inst $gate] isDoNotTouch] } {
      lappend gates $gate
    }
  }
  return $gates
}

# Each sram stack as its lower macro, the channel above that macro in dbu
# {x0 y0 x1 y1}, and the x of the channel's mouth on the exit side.
proc sram_channels { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo_x [ord::microns_to_dbu $::env(MACRO_HALO_X)]
  set halo_y [ord::microns_to_dbu $::env(MACRO_HALO_Y)]
  set channels {}
  foreach master_name [list $::env(COEF_SRAM) $::env(RECORD_SRAM)] {
    set pair {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq $master_name } {
        lappend pair [list $inst [[$inst getBBox] yMin]]
      }
    }
    lassign [lmap entry [lsort -integer -index 1 $pair] { lindex $entry 0 }] lower upper
    set box [$lower getBBox]
    set channel [list [$box xMin] [expr { [$box yMax] + $halo_y }] [$box xMax] \
      [expr { [[$upper getBBox] yMin] - $halo_y }]]
    if { [$box xMin] - [$core xMin] < [$core xMax] - [$box xMax] } {
      set mouth [expr { [$box xMax] + $halo_x }]
    } else {
      set mouth [expr { [$box xMin] - $halo_x }]
    }
    lappend channels [list $lower $channel $mouth]
  }
  return $channels
}

proc in_channel { inst channel } {
  lassign $channel x0 y0 x1 y1
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  return [expr { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 }]
}

proc check_constraints { } {
  utl::teeStringBegin
  check_setup -verbose
  set problems [string trim [utl::teeStringEnd]]
  if { $problems ne "" } {
    error "timing setup is not clean: [lindex [split $problems \n] 0]"
  }
}

proc save_stage { output } {
  write_db $::env(RESULTS_DIR)/$output.odb
}
