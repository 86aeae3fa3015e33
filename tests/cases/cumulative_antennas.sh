#!/usr/bin/env bash
# passes when the top's cumulative antenna step finds the one pin over the rule less ANTENNA_MARGIN
# percent in a report excerpt, and stops on a copy that lost a pin's cumulative ratio line
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sed '0,/^ *Cumulative area ratio: *199.64/{/^ *Cumulative area ratio: *199.64/d}' tests/cases/cumulative_antennas.rpt \
    >"$work/cut.rpt"
cat >"$work/case.tcl" <<TCL
source flow/elkins_dpe/cumulative_antennas.tcl
foreach entry [parse_cumulative_antenna_report tests/cases/cumulative_antennas.rpt] {
  puts "over: \$entry"
}
if { [catch { parse_cumulative_antenna_report $work/cut.rpt } message] } {
  puts "FAIL: \$message"
} else {
  puts "cut report read without an error"
}
TCL
result=$(ANTENNA_MARGIN=10 openroad -no_init -no_splash -threads 1 -exit "$work/case.tcl" 2>&1)
echo "$result"
[ "$(grep -c '^over: ' <<<"$result")" -eq 1 ] &&
    grep -qF 'over: {u_power_unit.power_data\[5\]$_DFFE_PP_} D net6070 Metal4 199.64 200.00' <<<"$result" &&
    grep -q '^FAIL: cumulative antenna report .*cut.rpt, line [0-9]*: a required ratio without its pin or ratio$' <<<"$result"
