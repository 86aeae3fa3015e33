#!/usr/bin/env bash
# passes when the cumulative antenna step finds the one pin over the rule less ANTENNA_MARGIN
# percent in a report excerpt of the top, stops on a copy that lost a pin's cumulative ratio line,
# and, in an excerpt of the partition, finds the coefficient memory's A_DIN[27] (172.15 without its
# own metal) only when given the memories' LEFs, the record memory's A_ADDR[7] in both runs, and
# A_ADDR[6] in neither
set -uo pipefail
cd "$(dirname "$0")/../.."

lefs=""
for macro in RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    lef=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
    [ -f "$lef" ] || { echo "no LEF $lef"; exit 1; }
    lefs="$lefs $lef"
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sed '0,/^ *Cumulative area ratio: *199.64/{/^ *Cumulative area ratio: *199.64/d}' tests/cases/cumulative_antennas.rpt \
    >"$work/cut.rpt"
cat >"$work/case.tcl" <<TCL
source flow/scripts/cumulative_antennas.tcl
foreach entry [parse_cumulative_antenna_report tests/cases/cumulative_antennas.rpt] {
  puts "over: \$entry"
}
if { [catch { parse_cumulative_antenna_report $work/cut.rpt } message] } {
  puts "FAIL: \$message"
} else {
  puts "cut report read without an error"
}
foreach entry [parse_cumulative_antenna_report tests/cases/cumulative_antennas_macro.rpt] {
  puts "macro over: \$entry"
}
TCL
result=$(ANTENNA_MARGIN=10 ANTENNA_MACRO_LEFS="$lefs" openroad -no_init -no_splash -threads 1 -exit "$work/case.tcl" 2>&1)
echo "$result"
bare=$(ANTENNA_MARGIN=10 ANTENNA_MACRO_LEFS="" openroad -no_init -no_splash -threads 1 -exit "$work/case.tcl" 2>&1)
echo "$bare"
[ "$(grep -c '^over: ' <<<"$result")" -eq 1 ] &&
    grep -qF 'over: {u_power_unit.power_data\[5\]$_DFFE_PP_} D net6070 Metal4 199.64 200.00' <<<"$result" &&
    grep -q '^FAIL: cumulative antenna report .*cut.rpt, line [0-9]*: a required ratio without its pin or ratio$' <<<"$result" &&
    [ "$(grep -c 'macro over: ' <<<"$result")" -eq 2 ] &&
    grep -q 'macro over: .*{A_ADDR\[7\]} channel_buffer_188_net Metal4 243\.51 200\.00$' <<<"$result" &&
    grep -q 'macro over: .*{A_DIN\[27\]} channel_buffer_78_net Metal[0-9] 18[0-9]\.[0-9][0-9] 200\.00$' <<<"$result" &&
    [ "$(grep -c 'macro over: ' <<<"$bare")" -eq 1 ] &&
    grep -q 'macro over: .*{A_ADDR\[7\]} channel_buffer_188_net Metal4 181\.69 200\.00$' <<<"$bare"
