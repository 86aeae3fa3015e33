#!/usr/bin/env bash
# passes when test=reset_main fails on RTL whose capture sequence keeps its incomplete flag through rst_n
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/own/incomplete_reset
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
patch -s -p1 -d "$build" <tests/cases/incomplete_reset.patch || exit 1
python3 -c "import sys; from pathlib import Path; sys.path.insert(0, 'tests/cases'); import workload_faults as w; w.build_bench(Path('$build'), Path('$build/rtl'))" || exit 1

"$build/obj/bench" +verilator+seed+1 +test=reset_main +period_ns=8.333 >"$build/reset_main.log" 2>&1
grep -E "^(ERROR|BENCH)" "$build/reset_main.log" | head -n 12
! grep -q "^BENCH PASS$" "$build/reset_main.log" &&
    grep -Eq "ERROR .*: target 0 offset 0x003 reads 0x0008, expected 0x0000" "$build/reset_main.log" &&
    grep -Eq "ERROR .*: target 1 offset 0x002 reads 0x0004, expected 0x0000" "$build/reset_main.log"
