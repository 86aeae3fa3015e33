#!/usr/bin/env bash
# passes when the equalizer check fails at EQ_TAPS 3 and 5, and passes at 2, 4 and 6, on RTL whose adder
# tree pairs the last product of an odd tap count with one past the end
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/own/equalizer_group
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
patch -s -p1 -d "$build" <tests/cases/equalizer_group.patch || exit 1

python3 scripts/equalizer_taps.py --rtl "$build/rtl" --build "$build/runs" >"$build/check.log" 2>&1
status=$?
cat "$build/check.log"
[ "$status" -ne 0 ] || exit 1
for taps in 3 5; do
    grep -Eq "^EQ_TAPS $taps, seed 1: FAIL \(ERROR .*: EQ_TAPS $taps: out_data -?[0-9]+, model -?[0-9]+" "$build/check.log" || exit 1
done
for taps in 2 4 6; do
    grep -Eq "^EQ_TAPS $taps, seed 1: pass" "$build/check.log" || exit 1
done
