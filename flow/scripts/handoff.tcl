# one hand-off view of a level's final database, in a session of its own
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, so each Liberty view has its own session.
set level $::env(HANDOFF_LEVEL)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

switch $::env(HANDOFF_VIEW) {
  lib {
    # The extraction rules are nominal, and sign-off reads every capacitance
    # 1.12 times larger at the slow corner and 0.88 times at the fast one. The
    # view of each corner is timed on a copy of the SPEF whose capacitance
    # unit carries that factor, so it matches the level's sign-off.
    set factor [dict get {slow 1.12 typ 1 fast 0.88} $::env(HANDOFF_CORNER)]
    set spef $::env(HANDOFF_OUT).spef
    set input [open $::env(HANDOFF_SPEF)]
    set output [open $spef w]
    while { [gets $input line] >= 0 } {
      if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit name] } {
        puts $output "*C_UNIT [expr { $unit * $factor }] $name"
        break
      }
      puts $output $line
    }
    if { [eof $input] } {
      close $input
      close $output
      file delete $spef
      error "no *C_UNIT line in $::env(HANDOFF_SPEF)"
    }
    fcopy $input $output
    close $input
    close $output
    read_spef $spef

    # Clocks only: a port's driving cell would be counted into every arc.
    foreach { name period } $::env(HANDOFF_CLOCKS) {
      create_clock -name $name -period $period [get_ports $name]
    }
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${level}_$::env(HANDOFF_CORNER) -cell_name $level $::env(HANDOFF_OUT)
    file delete $spef
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
  }
  sdc {
    # The port delays count from the mean clock arrival of the built tree, and
    # the SDC written here holds them as plain numbers.
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -no_timestamp $::env(HANDOFF_OUT)

    # write_sdc drops comments, so the file names its source, where the
    # reason for each exception stands.
    set written [open $::env(HANDOFF_OUT)]
    set text [read $written]
    close $written
    set written [open $::env(HANDOFF_OUT) w]
    puts $written "# written by flow/scripts/handoff.tcl from $::env(HANDOFF_SDC) on the final database"
    puts $written "# the reason for each exception is given in that file"
    puts -nonewline $written $text
    close $written
  }
  default {
    error "unknown view $::env(HANDOFF_VIEW)"
  }
}
puts "$level: wrote $::env(HANDOFF_OUT)"
