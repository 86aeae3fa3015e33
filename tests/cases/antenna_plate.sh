#!/usr/bin/env bash
# passes when the strict antenna check fails on a gate whose diode joins only on Metal2
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/own/antenna_case
mkdir -p "$build"
"${PYTHON_EXE:?PYTHON_EXE names the Python with the klayout module}" tests/cases/antenna_plate.py "$build/antenna_plate.gds" || exit 1
result=$(python3 scripts/antenna_strict.py --gds "$build/antenna_plate.gds" --top antenna_plate --build "$build")
echo "$result"
grep -q "^FAIL: Ant.b_Metal1 in antenna_plate .* ratio 300.00$" <<<"$result" &&
    grep -q "^ANTENNA STRICT FAIL: 7 markers" <<<"$result"
