# antenna diodes at the partition edge
# The partition abstract carries its gate, diffusion and per-layer partial
# areas, but check_antennas and repair_antennas count only a macro pin's gate
# and diffusion area, never its partial metal. Every partition input therefore
# keeps a diode beside its pin, and every gate that a partition output drives
# gets one beside it. Any other macro input whose own metal alone takes more
# of the ratio than ANTENNA_MARGIN leaves under the rule gets one beside its
# pin too. Timing repair can put a buffer between a diode and the pin it
# guards, so the procedure is run again after each repair: it adds a diode
# only where the net has none within 20 um of the pin, and returns the number
# added.

# ratio that a macro pin's own metal adds, from the LEF's partial areas
proc macro_hidden_ratios { } {
  set ratios {}
  foreach path $::env(ADDITIONAL_LEFS) {
    set lef [open $path]
    set macro ""
    set pin ""
    while { [gets $lef line] >= 0 } {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        PIN {
          set pin [lindex $words 1]
          set metal($macro/$pin) 0.0
          set gate($macro/$pin) 0.0
        }
        ANTENNAPARTIALMETALAREA {
          if { $pin ne "" } {
            set metal($macro/$pin) [expr { $metal($macro/$pin) + [lindex $words 1] }]
          }
        }
        ANTENNAGATEAREA {
          if { $pin ne "" } {
            set gate($macro/$pin) [expr { max($gate($macro/$pin), [lindex $words 1]) }]
          }
        }
        END {
          if { [lindex $words 1] eq $pin } {
            set pin ""
          }
        }
      }
    }
    close $lef
  }
  foreach key [array names gate] {
    if { $gate($key) > 0 } {
      dict set ratios $key [expr { $metal($key) / $gate($key) }]
    }
  }
  return $ratios
}

# a net driven by a cell without inputs, such as a tie cell
proc tied { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
        if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" } {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

proc partition_diodes { block } {
  set reach [ord::microns_to_dbu 20]
  set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set places {}
  set hidden [macro_hidden_ratios]
  set rule [[[[ord::get_db] getTech] findLayer Metal2] getDefaultAntennaRule]
  set headroom [expr { [$rule getCAR] * $::env(ANTENNA_MARGIN) / 100.0 }]
  set worst 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set partition [expr { [$master getName] eq $::env(PARTITION) }]
    if { ![$master isBlock] } {
      continue
    }
    set top [[$inst getBBox] yMax]
    set bottom [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set key [$master getName]/[[$iterm getMTerm] getName]
      set ratio [expr { [dict exists $hidden $key] ? [dict get $hidden $key] : 0.0 }]
      if { $partition && [$iterm isInputSignal] } {
        set worst [expr { max($worst, $ratio) }]
      }
      if { !$partition && (![$iterm isInputSignal] || $ratio <= $headroom || [tied $net]) } {
        continue
      }
      set diodes {}
      foreach pin [$net getITerms] {
        if { [[[$pin getInst] getMaster] getName] eq $::env(ANTENNA_DIODE) } {
          lappend diodes [lrange [$pin getAvgXY] 1 2]
        }
      }
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        if { $y - $bottom < $top - $y } {
          set row [expr { $bottom - 3 * [$diode_master getHeight] }]
        } else {
          set row [expr { $top + 2 * [$diode_master getHeight] }]
        }
        set guarded [list [list $x $y $row]]
      } else {
        set guarded {}
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if { [$load isInputSignal] && [$master isCoreAutoPlaceable] && [$master getName] ne $::env(ANTENNA_DIODE) } {
            lassign [$load getAvgXY] found x y
            lappend guarded [list $x $y [lindex [[$load getInst] getLocation] 1]]
          }
        }
      }
      foreach spot $guarded {
        lassign $spot x y row
        set near 0
        foreach diode $diodes {
          lassign $diode dx dy
          if { abs($dx - $x) + abs($dy - $y) <= $reach } {
            set near 1
            break
          }
        }
        if { !$near } {
          lappend places [list $net $x $row]
          lappend diodes [list $x $y]
        }
      }
    }
  }
  puts [format "partition inputs: up to %.1f of antenna ratio in the partition's own metal" $worst]
  set added 0
  set index 0
  foreach place $places {
    lassign $place net x y
    while { [$block findInst "partition_antenna_$index"] ne "NULL" } {
      incr index
    }
    set diode [odb::dbInst_create $block $diode_master "partition_antenna_$index"]
    [$diode findITerm $::env(ANTENNA_DIODE_PIN)] connect $net
    $diode setLocation [expr { $x - [$diode_master getWidth] / 2 }] $y
    $diode setPlacementStatus PLACED
    incr added
  }
  return $added
}
