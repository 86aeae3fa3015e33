# one hand-off view of a level's final database, in a session of its own
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, so each Liberty view has its own session.
set level $::env(HANDOFF_LEVEL)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

switch $::env(HANDOFF_VIEW) {
  lib {
    # Clocks only: a port's driving cell would be counted into every arc.
    foreach { name period } $::env(HANDOFF_CLOCKS) {
      create_clock -name $name -period $period [get_ports $name]
    }
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${level}_$::env(HANDOFF_CORNER) -cell_name $level $::env(HANDOFF_OUT)
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
  }
  sdc {
    # The port delays count from the mean clock arrival of the built tree, and
    # the SDC written here holds them as plain numbers.
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -no_timestamp $::env(HANDOFF_OUT)
  }
  default {
    error "unknown view $::env(HANDOFF_VIEW)"
  }
}
puts "$level: wrote $::env(HANDOFF_OUT)"
