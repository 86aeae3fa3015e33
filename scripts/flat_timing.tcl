set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_dir [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "build/own/inputs/elkins_dpe"}]
set partition_dir [expr {[info exists ::env(FLAT_PARTITION)] ? $::env(FLAT_PARTITION) : "build/own/inputs/dpe_channel"}]
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/own/flat/${mode}_$corner"}]
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}

proc fail {reason} {
    puts "FLAT TIMING FAIL $::mode $::corner: $reason"
    exit 1
}

proc scale_last {line factor} {
    set line [string trimright $line]
    set split [string last " " $line]
    return "[string range $line 0 $split][format %.6g [expr {[string range $line [expr {$split + 1}] end] * $factor}]]"
}

proc scale_spef {source target factor} {
    set input [open $source]
    set output [open $target w]
    set in_caps 0
    while {[gets $input line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set in_caps [string equal -length 4 $line "*CAP"]
            if {[string equal -length 6 $line "*D_NET"]} {
                set line [scale_last $line $factor]
            }
        } elseif {$in_caps && $line ne ""} {
            set line [scale_last $line $factor]
        }
        puts $output $line
    }
    close $input
    close $output
}

# views of the corner
# The cells are timed with the flow's and the sign-off's Liberty, which is not
# the same file as the kit's libs.ref copy. With the kit's copy, one top path
# read 0.3 ns slower than in sign-off.
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_names {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
switch $corner {
    slow {
        set cell_lib sg13g2_stdcell_slow_1p08V_125C.lib
        set sram_corner slow_1p08V_125C
        set capacitance_scale 1.12
    }
    fast {
        set cell_lib sg13g2_stdcell_fast_1p32V_m40C.lib
        set sram_corner fast_1p32V_m55C
        set capacitance_scale 0.88
    }
    default {
        fail "FLAT_CORNER is slow or fast, not $corner"
    }
}
set libraries [list $cells/$cell_lib]
foreach name $sram_names {
    lappend libraries $srams/${name}_${sram_corner}.lib
}

# the constraints of the mode are those that sign-off reads
if {![file exists signoff/elkins_dpe.toml]} {
    fail "signoff/elkins_dpe.toml is missing"
}
set channel [open signoff/elkins_dpe.toml]
set configuration [read $channel]
close $channel
set pattern [format {\[\[mode\]\]\s*name\s*=\s*"%s"\s*sdc\s*=\s*\[([^]]*)\]} $mode]
if {![regexp $pattern $configuration -> sdc_list]} {
    fail "signoff/elkins_dpe.toml has no mode $mode"
}
set sdc_files [regexp -all -inline {[^\s",]+} $sdc_list]
if {$sdc_files eq ""} {
    fail "signoff/elkins_dpe.toml names no SDC for mode $mode"
}

# a missing file would leave a black box or an unannotated level
set netlists [list $partition_dir/final.v $top_dir/final.v]
set parasitics [list $top_dir/final.spef $partition_dir/final.spef]
foreach file [concat $libraries $netlists $parasitics $sdc_files] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
file mkdir $reports

foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design elkins_dpe

# every leaf must have a Liberty cell, and each copy of the partition its own cells
set unlinked {}
set leaf_count 0
array set partition_leaves {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    incr leaf_count
    set name [get_full_name $instance]
    if {[get_property $instance liberty_cell] eq "NULL"} {
        lappend unlinked "$name ([get_property $instance ref_name])"
    }
    set level [lindex [split $name /] 0]
    if {$level in $partitions} {
        incr partition_leaves($level)
    }
}
if {[llength $unlinked] > 0} {
    fail "[llength $unlinked] cells without a Liberty view, first [lindex $unlinked 0]"
}
foreach instance $partitions {
    if {[get_cells -quiet $instance] eq "" || [get_property [get_cells $instance] ref_name] ne "dpe_channel"} {
        fail "$instance is not an instance of dpe_channel"
    }
    if {![info exists partition_leaves($instance)]} {
        fail "$instance contains no cells"
    }
}

# parasitics of each level, the partition's once for each copy
# The extraction rules are nominal only, so every capacitance is scaled to the
# corner's RC (1.12 at slow, 0.88 at fast) as sign-off does. FLAT_CAPACITANCE_SCALE
# of 1 reads the flow's SPEF as it is.
if {[info exists ::env(FLAT_CAPACITANCE_SCALE)]} {
    set capacitance_scale $::env(FLAT_CAPACITANCE_SCALE)
}
set top_spef $top_dir/final.spef
set partition_spef $partition_dir/final.spef
if {$capacitance_scale != 1} {
    set top_spef $reports/elkins_dpe.spef
    set partition_spef $reports/dpe_channel.spef
    scale_spef $top_dir/final.spef $top_spef $capacitance_scale
    scale_spef $partition_dir/final.spef $partition_spef $capacitance_scale
}
read_spef $top_spef
foreach instance $partitions {
    read_spef -path $instance $partition_spef
}
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set channel [open $reports/annotation.rpt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no annotation count in $reports/annotation.rpt"
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

set clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# results
check_setup -verbose > $reports/check_setup.rpt
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end > $reports/setup_end.rpt
report_checks -path_delay min -group_path_count 50 -sort_by_slack -format end > $reports/hold_end.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/hold.rpt
set summary {}
set failed {}
foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        fail "no $check path"
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set missed [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    lappend summary [format "%s %.3f ns (%s -> %s, %d endpoints below 0)" $check $slack $start $end $missed]
    if {$slack < 0} {
        lappend failed "$check slack negative"
    }
}
lappend summary "capacitance x$capacitance_scale" "$unannotated unannotated and $partial partially annotated drivers" "$leaf_count cells linked"

set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
puts "FLAT TIMING $verdict $mode $corner: [join [concat $failed $summary] {, }]"
if {[llength $failed]} {
    exit 1
}
