# flops whose state is known in functional mode from the reset on
# A scan output is the Q of its chain's last flop, so that flop must hold a
# known value after the reset whatever the macros read. Unknown values start
# at the macro output pins that match an entry {master pin} of sources (a
# memory that was never written reads unknown), and they are followed
# forward through every cell whose input they reach: a flop is unknown when
# its data or clock input is, and a clock gate's output when its enable is.
# Scan data and scan enable are left out, since scan enable is low in
# functional mode. A value stays unknown wherever one input of a cell is, so
# every flop that macro data can reach is marked, whatever the logic masks.
# Flops without a reset start no search: they are loaded from the logic
# before use, and a chain end needs a reset of its own. Returns a dict of
# the given flops that have a reset and that macro data cannot reach.
proc known_state_flops { block flops sources } {
  set unknown_nets [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set patterns {}
    if { [$master isBlock] } {
      foreach source $sources {
        if { [string match [lindex $source 0] [$master getName]] } {
          lappend patterns [lindex $source 1]
        }
      }
    }
    if { ![llength $patterns] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
           [llength [lmap pattern $patterns { if { [string match $pattern $pin] } { set pattern } else { continue } }]] } {
        set net [$iterm getNet]
        if { ![dict exists $unknown_nets $net] } {
          dict set unknown_nets $net 1
          lappend queue $net
        }
      }
    }
  }

  if { ![dict size $unknown_nets] } {
    error "no connected macro output matches the unknown sources $sources"
  }

  set unknown_flops [dict create]
  while { [llength $queue] } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set flop [expr { [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" }]
      if { $flop } {
        if { $pin in {SCD SCE} } {
          continue
        }
        dict set unknown_flops $inst 1
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set next [$output getNet]
          if { ![dict exists $unknown_nets $next] } {
            dict set unknown_nets $next 1
            lappend queue $next
          }
        }
      }
    }
  }

  set known [dict create]
  foreach inst $flops {
    if { [has_reset $inst] && ![dict exists $unknown_flops $inst] } {
      dict set known $inst 1
    }
  }
  return $known
}
