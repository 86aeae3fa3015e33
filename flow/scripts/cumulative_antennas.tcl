# cumulative antenna ratios under the margin
# repair_antennas holds the partial ratio ANTENNA_MARGIN percent under the
# rule, but the cumulative ratio only at the rule itself, and it leaves out
# the input pin's own Metal1 inside the cell, which the kit's deck counts. In
# the first 64-row build the D input of u_power_unit.power_data[5] read 199.64
# here and 200.59 in the strict copy of the kit's deck. Each gate pin whose
# cumulative ratio on a layer comes over its required ratio less
# ANTENNA_MARGIN percent gets a diode beside it.
#
# check_antennas also leaves out a macro input's own metal, which its LEF
# gives as ANTENNAPARTIALMETALAREA and the kit's deck counts from the
# macro's GDS. In the release 1.3 partition, A_ADDR[7] of a record memory
# read 181.69 here and 244.75 in the strict deck, and its LEF adds 10.95 um2
# of Metal2 over a gate of 0.20085 um2, or 54.5. A macro pin's ratio is
# therefore taken with the pin's partial metal area, of every layer, over its
# gate area added, from the LEF files in ANTENNA_MACRO_LEFS.

# partial metal over gate area of each macro input: a dict MASTER/PIN ratio
proc macro_pin_metal_ratios { lefs } {
  set ratios [dict create]
  foreach lef $lefs {
    set channel [open $lef]
    set macro ""
    set pin ""
    set metal 0.0
    set gate 0.0
    while { [gets $channel line] >= 0 } {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        PIN {
          set pin [lindex $words 1]
          set metal 0.0
          set gate 0.0
        }
        ANTENNAPARTIALMETALAREA { set metal [expr { $metal + [lindex $words 1] }] }
        ANTENNAGATEAREA { set gate [expr { max($gate, [lindex $words 1]) }] }
        END {
          if { [lindex $words 1] eq $pin && $pin ne "" } {
            if { $gate > 0 && $metal > 0 } {
              dict set ratios $macro/$pin [expr { $metal / $gate }]
            }
            set pin ""
          }
        }
      }
    }
    close $channel
  }
  return $ratios
}

# gate pins over the margin, from check_antennas' full report: a list of
# {instance pin net layer ratio required}
proc cumulative_antenna_pins { report } {
  file delete -force $report
  check_antennas -verbose -report_file $report
  return [parse_cumulative_antenna_report $report]
}

proc parse_cumulative_antenna_report { report } {
  set keep [expr { 1.0 - $::env(ANTENNA_MARGIN) / 100.0 }]
  set own [macro_pin_metal_ratios $::env(ANTENNA_MACRO_LEFS)]
  set extra 0.0
  set channel [open $report]
  set found [dict create]
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  set lines 0
  while { [gets $channel line] >= 0 } {
    incr lines
    if { [regexp {^Net: (\S+)} $line -> net] } {
      set pin ""
    } elseif { [regexp {^\s+Pin:\s+(\S+)(?:\s+\((\S+)\))?} $line -> pin master] } {
      set layer ""
      set key $master/[string range $pin [expr { [string last / $pin] + 1 }] end]
      set extra [expr { [dict exists $own $key] ? [dict get $own $key] : 0.0 }]
    } elseif { [regexp {^\s+Layer: (\S+)} $line -> layer] } {
      set ratio ""
    } elseif { [regexp {^\s+Cumulative area ratio:\s+([-0-9.]+)\s*$} $line -> ratio] } {
    } elseif { [regexp {^\s+Required ratio:\s+([-0-9.]+) \(Cumulative area\)} $line -> required] } {
      if { $ratio eq "" || $pin eq "" } {
        error "cumulative antenna report $report, line $lines: a required ratio without its pin or ratio"
      }
      set total [expr { $ratio + $extra }]
      if { $required > 0 && $total > $required * $keep } {
        set split [string last / $pin]
        set entry [list [string range $pin 0 [expr { $split - 1 }]] [string range $pin [expr { $split + 1 }] end] \
          $net $layer [format %.2f $total] $required]
        if { ![dict exists $found $pin] || [lindex [dict get $found $pin] 4] < $total } {
          dict set found $pin $entry
        }
      }
    }
  }
  close $channel
  if { $lines == 0 } {
    error "cumulative antenna report $report is empty"
  }
  return [dict values $found]
}

proc find_escaped_inst { block name } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

# one diode beside each pin, on the rows next to the pin: returns the nets
proc cumulative_antenna_diodes { block pins prefix } {
  set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set nets [dict create]
  set index 0
  foreach entry $pins {
    lassign $entry inst_name pin_name net_name layer ratio required
    set inst [find_escaped_inst $block $inst_name]
    if { $inst eq "NULL" } {
      error "cumulative antennas: no instance $inst_name"
    }
    set iterm [$inst findITerm [string map {\\ {}} $pin_name]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "cumulative antennas: no connected pin $pin_name on $inst_name"
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if { [[$inst getMaster] isBlock] } {
      set bottom [[$inst getBBox] yMin]
      set top [[$inst getBBox] yMax]
      if { $y - $bottom < $top - $y } {
        set row [expr { $bottom - 3 * [$diode_master getHeight] }]
      } else {
        set row [expr { $top + 2 * [$diode_master getHeight] }]
      }
    } else {
      set row [lindex [$inst getLocation] 1]
    }
    while { [$block findInst "${prefix}cumulative_antenna_$index"] ne "NULL" } {
      incr index
    }
    set diode [odb::dbInst_create $block $diode_master "${prefix}cumulative_antenna_$index"]
    [$diode findITerm $::env(ANTENNA_DIODE_PIN)] connect $net
    $diode setLocation [expr { $x - [$diode_master getWidth] / 2 }] $row
    $diode setPlacementStatus PLACED
    puts [format "cumulative antenna: %s/%s on %s, %.2f on %s against %.2f" $inst_name $pin_name [$net getName] \
      $ratio $layer $required]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# rounds of diodes and routes until no pin is over the margin
proc repair_cumulative_antennas { block report prefix drc_report } {
  set rounds 0
  while { 1 } {
    set pins [cumulative_antenna_pins $report]
    puts "cumulative antennas: [llength $pins] gate pins over the rule less $::env(ANTENNA_MARGIN) percent"
    if { ![llength $pins] } {
      return $rounds
    }
    if { $rounds == $::env(ANTENNA_ROUNDS) } {
      error "cumulative antennas: [llength $pins] gate pins are over the margin after $rounds rounds"
    }
    # The top opens its record macros to the router's grid (record_routing.tcl).
    if { [llength [info procs with_record_macros_open]] } {
      with_record_macros_open {
        global_route -start_incremental
      }
    } else {
      global_route -start_incremental
    }
    set kept {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
      }
    }
    set nets [cumulative_antenna_diodes $block $pins $prefix]
    detailed_placement
    foreach inst $kept {
      $inst setPlacementStatus PLACED
    }
    global_connect
    foreach net $nets {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    incr rounds
  }
}
