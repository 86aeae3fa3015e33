#!/usr/bin/env bash
# passes when the whole-block idle check fails on netlist copies whose root gates never close
set -uo pipefail
cd "$(dirname "$0")/../.."

result=$(python3 scripts/idle_power_block.py --open-root-gates --build build/own/power_block_open "$@")
echo "$result"
grep -q "^IDLE POWER BLOCK FAIL: .*whole block over 15%" <<<"$result"
