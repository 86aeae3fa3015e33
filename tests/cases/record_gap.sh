#!/usr/bin/env bash
# passes when test=workload fails on its idle counts with RTL whose passes start one cycle after word 511
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/own/record_gap
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
patch -s -p1 -d "$build" <tests/cases/record_gap.patch || exit 1
python3 -c "import sys; from pathlib import Path; sys.path.insert(0, 'tests/cases'); import workload_faults as w; w.build_bench(Path('$build'), Path('$build/rtl'))" || exit 1

"$build/obj/bench" +test=workload +period_ns=8.333 >"$build/workload.log" 2>&1
grep -E "^(ERROR|BENCH)" "$build/workload.log" | head -n 12
! grep -q "^BENCH PASS$" "$build/workload.log" &&
    grep -Eq "ERROR .*: RECORD_IDLE of channel [0-3] went from [0-9]+ to [0-9]+ across the workload window" "$build/workload.log"
