# One corner's libraries only: with several loaded, write_timing_model gives
# every view the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_SOURCE)
read_sdc $::env(PROJECT_ROOT)/flow/elkins_dpe/views.sdc

# parasitics of the source stage
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  # The timer sees the extracted values only through a SPEF. Without it the
  # views were timed with no wire load, and their clock-to-output at the
  # fast corner was 0.7 ns short of the partition netlist's.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname [expr { [info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : $::env(VIEW_LEF) }]].spef
  write_spef $spef

  # Sign-off reads every capacitance 1.12 times larger at the slow corner and
  # 0.88 times at the fast one, so the SPEF's capacitance unit carries that
  # factor. With nominal wires the slow view's setup arcs were up to 0.25 ns
  # short.
  set factor [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set input [open $spef]
  set text [read $input]
  close $input
  if { ![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line unit name] } {
    error "no *C_UNIT line in $spef"
  }
  set scaled [string map [list $line "*C_UNIT [expr { $unit * $factor }] $name"] $text]
  set output [open $spef w]
  puts -nonewline $output $scaled
  close $output
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# A built tree is timed as propagated, so the model's arcs include the
# partition's clock insertion delay.
set clock_tree 0
foreach inst [$block getInsts] {
  if { [string match clkbuf* [$inst getName]] } {
    set clock_tree 1
    break
  }
}
if { $clock_tree } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
puts "views of [file tail $::env(VIEW_SOURCE)] at $corner: routed $routed, clock tree $clock_tree"

if { [info exists ::env(VIEW_LIB)] } {
  write_timing_model -library_name dpe_channel_$corner -cell_name dpe_channel $::env(VIEW_LIB)
}
if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
