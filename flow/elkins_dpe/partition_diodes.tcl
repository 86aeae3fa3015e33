# antenna diodes at the partition edge
# The partition abstract that the top's flow reads has no antenna values, so
# check_antennas sees neither the gates behind its inputs nor the diffusion
# behind its outputs. Every partition input gets a diode beside its pin, and
# every gate that a partition output drives gets one beside it. Timing repair
# can put a buffer between a diode and the pin it guards, so the procedure is
# run again after each repair: it adds a diode only where the net has none
# within 20 um of the pin, and returns the number added.
proc partition_diodes { block } {
  set reach [ord::microns_to_dbu 20]
  set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set places {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::env(PARTITION) } {
      continue
    }
    set top [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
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
        set guarded [list [list $x $y [expr { $top + 2 * [$diode_master getHeight] }]]]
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
