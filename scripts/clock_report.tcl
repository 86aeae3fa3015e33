foreach name {CLOCK_ODB CLOCK_SDC CLOCK_MODE CLOCK_CORNER CLOCK_REPORT CLOCK_LIMITS DESIGN_NAME} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "clock report: $name is not set"
  }
}
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
file delete -force $report_file

# limits of the level
source $::env(CLOCK_LIMITS)
if { ![info exists clock_limits] || ![dict exists $clock_limits $::env(DESIGN_NAME)] } {
  error "clock report: $::env(CLOCK_LIMITS) gives no limits for $::env(DESIGN_NAME)"
}
set level_limits [dict get $clock_limits $::env(DESIGN_NAME)]
foreach key {insertion skew} {
  if { ![dict exists $level_limits $key] } {
    error "clock report: no $key limit for $::env(DESIGN_NAME) in $::env(CLOCK_LIMITS)"
  }
}

# one corner a session
set library_list "[string toupper $corner]_LIB_FILES"
if { ![info exists ::env($library_list)] || [string trim $::env($library_list)] eq "" } {
  error "clock report: no Liberty files for corner $corner ($library_list)"
}
foreach library $::env($library_list) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# Port delays in the SDC count from the mean arrival of the built tree.
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
if { ![llength [all_clocks]] } {
  error "clock report: the SDC defines no clock"
}

# parasitics
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "read from $::env(CLOCK_SPEF)"
} elseif { $routed } {
  # The extracted values reach the timer only through a SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $report_file].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires with the flow's rules"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set parasitics "estimated from placement"
  if { [info exists ::env(CTS_WIRE_LAYER)] } {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    append parasitics ", clock wires as $::env(CTS_WIRE_LAYER)"
  }
  estimate_parasitics -placement
}

# constraints as read
set written [file join [file dirname $report_file] "[file rootname [file tail $report_file]]_constraints.sdc"]
write_sdc -no_timestamp $written
set channel [open $written]
set commands [string map [list "\\\n" " "] [read $channel]]
close $channel

set clock_slew_limits {}
set held_ports {}
set unbudgeted_ports {}
foreach command [split $commands \n] {
  if { [regexp {^set_max_transition\s.*-clock_path\s+([0-9.]+)\s+\[get_clocks \{([^\}]*)\}\]} $command -> limit names] } {
    foreach name $names {
      if { ![dict exists $clock_slew_limits $name] || $limit < [dict get $clock_slew_limits $name] } {
        dict set clock_slew_limits $name $limit
      }
    }
  }
  if { [regexp {^set_case_analysis\s+\S+\s+\[get_ports \{([^\}]*)\}\]} $command -> names] } {
    lappend held_ports {*}$names
  }
  if { [regexp {^set_max_delay\s.*-ignore_clock_latency.*-from\s+\[get_ports \{([^\}]*)\}\]} $command -> names] } {
    lappend unbudgeted_ports {*}$names
  }
}

# clock network
# Each clock is traced from its source through buffers, inverters, gates and
# muxes to the clock pins of registers and macros. A pin with the Liberty clock
# attribute that clocks no register belongs to a clock gate.
proc gate_label { instance } {
  if { [regexp {^_[0-9]+_$} $instance] } {
    return "inferred gates"
  }
  return $instance
}

proc trace_clock { clock } {
  set sinks {}
  set tree_pins {}
  set queue {}
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if { $port ne "NULL" } {
      lappend queue [list [get_nets [[$port getNet] getName]] {}]
    } else {
      lappend queue [list [get_nets -of_objects $source] {}]
    }
  }
  set seen {}
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry driven branch
    foreach net $driven {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if { [dict exists $seen $name] } {
          continue
        }
        dict set seen $name 1
        set instance [get_cells -of_objects $load]
        if { [get_property $load is_register_clock] } {
          if { [get_property $instance is_memory] } {
            set kind macro
          } elseif { [[[sta::sta_to_db_inst $instance] getMaster] isBlock] } {
            set kind partition
          } else {
            set kind register
          }
          lappend sinks [list $load $kind [join $branch " > "]]
          lappend tree_pins $load
          continue
        }
        lappend tree_pins $load
        set next $branch
        if { [get_property $load is_clock] } {
          set label [gate_label [get_full_name $instance]]
          if { [lindex $branch end] ne $label } {
            lappend next $label
          }
        }
        foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if { [llength $output_net] } {
            lappend tree_pins $output
            lappend queue [list $output_net $next]
          }
        }
      }
    }
  }
  return [list $sinks $tree_pins]
}

# the insertion delay of a hardened block, as the mean of the shortest and
# the longest clock tree path that its view of this corner gives
proc block_insertion { cell_name } {
  set view [lsearch -inline -glob $::env([string toupper $::env(CLOCK_CORNER)]_LIB_FILES) "*/${cell_name}_*.lib"]
  if { $view eq "" } {
    error "clock report: no view of $cell_name at the $::env(CLOCK_CORNER) corner"
  }
  set channel [open $view]
  set text [read $channel]
  close $channel
  set path {}
  foreach side {min max} {
    if { ![regexp "timing_type : ${side}_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\"" $text -> value] } {
      error "clock report: no $side clock tree path in $view"
    }
    lappend path $value
  }
  return [expr { ([lindex $path 0] + [lindex $path 1]) / 2.0 }]
}

proc statistics { values } {
  set count [llength $values]
  if { !$count } {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list $count [tcl::mathfunc::min {*}$values] [expr { $sum / $count }] [tcl::mathfunc::max {*}$values]]
}

proc latency { pin } {
  return [get_property $pin arrival_max_rise]
}

proc worst_slew { pin } {
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

# registers on port paths
# Ports under case analysis, clocks and ports timed by a maximum delay
# without clock latency have no port budget and are left out.
set port_registers {}
set clock_ports [lmap source [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]] { get_full_name $source }]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $clock_ports || $name in $held_ports || $name in $unbudgeted_ports } {
    continue
  }
  foreach endpoint [get_fanout -from $port -flat -endpoints_only] {
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"] {
      dict set port_registers [get_full_name $pin] $pin
    }
  }
}
foreach port [all_outputs] {
  if { [get_full_name $port] in $held_ports } {
    continue
  }
  foreach start [get_fanin -to $port -flat -startpoints_only] {
    if { [get_property $start is_register_clock] } {
      dict set port_registers [get_full_name $start] $start
    }
  }
}

# report
set report [open $report_file w]
puts $report "clock report of [file tail $::env(CLOCK_ODB)], mode $mode, corner $corner"
puts $report "parasitics $parasitics"
puts $report "latency is the late arrival of the rising edge at each clock pin, with the SDC's derates"
set failures {}
set summary {}

foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  lassign [trace_clock $clock] sinks tree_pins
  if { ![llength $sinks] } {
    lappend failures "clock $clock_name reaches no register"
    continue
  }
  puts $report ""
  puts $report [format "clock %s, period %.3f ns, %d clock pins, %d tree pins" $clock_name \
    [get_property $clock period] [llength $sinks] [llength $tree_pins]]

  set branches {}
  set registers {}
  set macros {}
  set partitions {}
  foreach sink $sinks {
    lassign $sink pin kind branch
    if { $branch eq "" } {
      set branch "ungated"
    }
    set value [latency $pin]
    if { $kind eq "macro" } {
      lappend macros [list [get_full_name $pin] $branch $value]
      continue
    }
    if { $kind eq "partition" } {
      lappend partitions [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] $value]
      continue
    }
    dict lappend branches $branch $value
    lappend registers $value
  }

  puts $report ""
  puts $report [format "%-44s %6s %8s %8s %8s" "register branch" "sinks" "min" "mean" "max"]
  set ungated_mean ""
  set means {}
  foreach branch [lsort [dict keys $branches]] {
    lassign [statistics [dict get $branches $branch]] count low mean high
    puts $report [format "%-44s %6d %8.3f %8.3f %8.3f" $branch $count $low $mean $high]
    if { $branch eq "ungated" } {
      set ungated_mean $mean
    }
    lappend means $mean
  }
  lassign [statistics $registers] count low mean high
  puts $report [format "%-44s %6d %8.3f %8.3f %8.3f" "all registers" $count $low $mean $high]
  set register_skew [expr { $high - $low }]
  set branch_spread [expr { [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] }]

  if { [llength $macros] } {
    puts $report ""
    puts $report [format "%-60s %-20s %8s" "macro clock pin" "branch" "latency"]
    foreach macro $macros {
      lassign $macro name branch value
      puts $report [format "%-60s %-20s %8.3f" $name $branch $value]
    }
  }

  if { [llength $partitions] } {
    puts $report ""
    puts $report [format "%-44s %8s %10s %8s" "partition clock pin" "latency" "insertion" "lead"]
    foreach entry $partitions {
      lassign $entry name cell value
      set insertion [block_insertion $cell]
      set lead [expr { $mean - $value }]
      puts $report [format "%-44s %8.3f %10.3f %8.3f" $name $value $insertion $lead]
      if { ![dict exists $level_limits lead] } {
        lappend failures "$clock_name: no lead tolerance for the partition clock pins in $::env(CLOCK_LIMITS)"
      } elseif { abs($lead - $insertion) > [dict get $level_limits lead] } {
        lappend failures [format "%s leads the register mean by %.3f ns, against the partition's %.3f ns and %.3f ns allowed" \
          $name $lead $insertion [dict get $level_limits lead]]
      }
    }
  }

  set sink_names {}
  foreach sink $sinks {
    if { [lindex $sink 1] eq "register" } {
      dict set sink_names [get_full_name [lindex $sink 0]] 1
    }
  }
  set port_latencies {}
  foreach { name pin } $port_registers {
    if { [dict exists $sink_names $name] } {
      lappend port_latencies $name [latency $pin]
    }
  }
  puts $report ""
  puts $report [format "insertion delay, registers: mean %.3f ns, min %.3f, max %.3f, limit %.3f" $mean $low $high \
    [dict get $level_limits insertion]]
  puts $report [format "register skew (max - min): %.3f ns, limit %.3f" $register_skew [dict get $level_limits skew]]
  if { $mean > [dict get $level_limits insertion] } {
    lappend failures [format "%s: register insertion delay %.3f ns over the %.3f ns limit" $clock_name $mean \
      [dict get $level_limits insertion]]
  }
  if { $register_skew > [dict get $level_limits skew] } {
    lappend failures [format "%s: register skew %.3f ns over the %.3f ns limit" $clock_name $register_skew \
      [dict get $level_limits skew]]
  }
  puts $report [format "spread of branch means: %.3f ns" $branch_spread]
  if { $ungated_mean ne "" } {
    foreach branch [lsort [dict keys $branches]] {
      if { $branch ne "ungated" } {
        lassign [statistics [dict get $branches $branch]] count low_branch mean_branch high_branch
        puts $report [format "  %-42s %+.3f ns against the ungated mean" $branch [expr { $mean_branch - $ungated_mean }]]
      }
    }
  }
  set port_deviation 0.0
  if { [llength $port_latencies] } {
    lassign [statistics [dict values $port_latencies]] port_count port_low port_mean port_high
    set worst_name ""
    foreach { name value } $port_latencies {
      if { abs($value - $port_mean) >= $port_deviation } {
        set port_deviation [expr { abs($value - $port_mean) }]
        set worst_name $name
      }
    }
    puts $report [format "port registers: %d, mean %.3f ns, min %.3f, max %.3f, largest deviation %.3f ns (%.1f%% of the period) at %s" \
      $port_count $port_mean $port_low $port_high $port_deviation \
      [expr { 100.0 * $port_deviation / [get_property $clock period] }] $worst_name]
  } else {
    puts $report "port registers: none on this clock"
  }

  # slew at every pin of the tree
  set slew_limit ""
  foreach { pattern limit } $clock_slew_limits {
    if { [string match $pattern $clock_name] } {
      set slew_limit $limit
    }
  }
  set pin_worst 0.0
  set pin_worst_name ""
  foreach sink $sinks {
    set slew [worst_slew [lindex $sink 0]]
    if { $slew > $pin_worst } {
      set pin_worst $slew
      set pin_worst_name [get_full_name [lindex $sink 0]]
    }
  }
  set fanout_worst 0
  set fanout_name ""
  foreach pin $tree_pins {
    if { [get_property $pin direction] eq "output" } {
      set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
      if { $loads > $fanout_worst } {
        set fanout_worst $loads
        set fanout_name [get_full_name $pin]
      }
    }
  }
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin $tree_pins {
    set slew [worst_slew $pin]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if { $slew_limit ne "" && $slew > $slew_limit } {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  puts $report ""
  puts $report [format "largest fanout in the tree: %d at %s" $fanout_worst $fanout_name]
  puts $report [format "clock-pin slew: worst %.3f ns at %s" $pin_worst $pin_worst_name]
  if { $slew_limit eq "" } {
    puts $report [format "clock-path slew: no limit in the SDC, worst %.3f ns at %s" $worst $worst_pin]
    lappend failures "$clock_name has no clock-path slew limit in the SDC"
  } else {
    puts $report [format "clock-path slew: limit %.3f ns, %d pins read, worst %.3f ns at %s, %d over" \
      $slew_limit [llength $tree_pins] $worst $worst_pin [llength $over]]
    foreach entry [lsort -real -decreasing -index 1 $over] {
      puts $report [format "  over  %-60s %.3f" {*}$entry]
    }
    if { [llength $over] } {
      lappend failures [format "%d clock-tree pins of %s over the %.3f ns slew limit, worst %.3f ns at %s" \
        [llength $over] $clock_name $slew_limit $worst $worst_pin]
    }
  }

  lappend summary [format "%-6s %-5s %-6s insertion %.3f skew %.3f branches %.3f ports %.3f pin slew %.3f tree slew %.3f%s" \
    $mode $corner $clock_name $mean $register_skew $branch_spread $port_deviation $pin_worst $worst \
    [expr { $slew_limit eq "" ? "" : [format " (limit %.3f)" $slew_limit] }]]
}

# the tool's own figure, launch against capture on timed paths
puts $report ""
utl::teeStringBegin
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
puts $report [string trim [utl::teeStringEnd]]

puts $report ""
foreach line $summary {
  puts $report "summary $line"
}
if { [llength $failures] } {
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
  close $report
  error "clock report: [join $failures {; }]"
}
puts $report "PASS"
close $report
puts "clock report written to $report_file"
foreach line $summary {
  puts $line
}
