# flat timing of the top with its partitions, one corner and one mode a session:
#   openroad -exit -no_init scripts/flat_timing.tcl   with FLAT_CORNER (slow, fast) and FLAT_MODE (func, shift)
# optional: FLAT_TOP and FLAT_PARTITION, the folders that hold final.v and final.spef of each level
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_dir [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "build/elkins_dpe"}]
set partition_dir [expr {[info exists ::env(FLAT_PARTITION)] ? $::env(FLAT_PARTITION) : "build/dpe_channel"}]

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_names {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
switch $corner {
    slow { set cell_lib sg13g2_stdcell_slow_1p08V_125C.lib ; set sram_corner slow_1p08V_125C ; set rc max }
    fast { set cell_lib sg13g2_stdcell_fast_1p32V_m40C.lib ; set sram_corner fast_1p32V_m55C ; set rc min }
    default { error "FLAT_CORNER is slow or fast, not $corner" }
}

# every file must be there, since a missing view would time a black box
set files [list $cells/$cell_lib $top_dir/final.v $partition_dir/final.v $top_dir/final.spef $partition_dir/final.spef]
foreach name $sram_names {
    lappend files $srams/${name}_${sram_corner}.lib
}
foreach file $files {
    if {![file exists $file]} {
        puts "FAIL flat timing: $file is missing"
        exit 1
    }
}

read_liberty $cells/$cell_lib
foreach name $sram_names {
    read_liberty $srams/${name}_${sram_corner}.lib
}
read_verilog $partition_dir/final.v
read_verilog $top_dir/final.v
link_design elkins_dpe

# parasitics of each level, the partition's once for each copy
read_spef $top_dir/final.spef
foreach instance {u_channel0 u_channel1 u_channel2 u_channel3} {
    read_spef -path $instance $partition_dir/final.spef
}

set clock_tree_built 1
read_sdc constraints/elkins_dpe.$mode.sdc
set_propagated_clock [all_clocks]

# results
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min
puts [format "flat %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]

set failed 0
if {$setup < 0} {
    set failed 1
}
if {$hold < 0} {
    set failed 1
}
if {$failed} {
    puts "FAIL flat timing $mode $corner"
    exit 1
}
puts "PASS flat timing $mode $corner"
