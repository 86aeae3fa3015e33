#!/usr/bin/env bash
# passes when the tap check fails on a floorplan tap list whose last VSS tap stands 0.48 um east of the one in the sign-off configuration
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
taps=build/elkins_dpe/results/ihp-sg13g2/elkins_dpe/base/supply_taps.txt
[ -s "$taps" ] || { echo "no floorplan tap list at $taps"; exit 1; }
cp signoff/elkins_dpe.toml "$work/elkins_dpe.toml"
python3 scripts/supply_taps.py "$taps" "$work/elkins_dpe.toml" >/dev/null || exit 1
python3 scripts/supply_taps.py "$taps" "$work/elkins_dpe.toml" --check || exit 1
awk '$1 == "VSS" && !done { last = NR } { lines[NR] = $0 } END { for (i = 1; i <= NR; i++) { if (i == last) { split(lines[i], f, " "); printf "%s %s %.2f %s\n", f[1], f[2], f[3] + 0.48, f[4] } else print lines[i] } }' \
    "$taps" > "$work/moved.txt"
result=$(python3 scripts/supply_taps.py "$work/moved.txt" "$work/elkins_dpe.toml" --check 2>&1)
status=$?
echo "$result"
[ "$status" -ne 0 ] && grep -q "^FAIL .* does not feed the grid" <<<"$result"
