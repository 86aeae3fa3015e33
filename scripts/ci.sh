#!/usr/bin/env bash
# checks of every landing; each step is counted, and the last line gives the totals
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" >"$out/$name.log" 2>&1; then
        echo "   passed"
        passed=$((passed + 1))
    else
        echo "   FAILED (log: $out/$name.log)"
        tail -n 30 "$out/$name.log" | sed 's/^/   | /'
        failed=$((failed + 1))
    fi
}


signoff_step() {
    name=$1
    shift
    step "$name" bash -c 'signoff run "$@" | tee '"$out/$name.verdict"'; test "${PIPESTATUS[0]}" -eq 0 && tail -n 1 '"$out/$name.verdict"' | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' signoff "$@"
}

# partition flow through global placement and detailed placement, in the background
make place-dpe_channel >"$out/flow.log" 2>&1 &
flow=$!

step lock signoff lock
signoff_step elkins_dpe.function signoff/elkins_dpe.toml --only lock,design,bench,mutants,coverage --out "$out/elkins_dpe.function" -j 6
signoff_step dpe_channel.function signoff/dpe_channel.toml --only lock,design,bench,mutants,coverage --out "$out/dpe_channel.function" -j 6

# the strict antenna check on a gate whose diode joins only on Metal2
step antenna.case tests/cases/antenna_plate.sh
step sequence_copy python3 scripts/sequence_copy.py
step sequence_copy.case tests/cases/sequence_copy_tap.sh

# the hand-off LEF check on a signal pin without a gate or diffusion area, and on pins with partial
# metal on their own layer only
step handoff_lef.case tests/cases/handoff_lef_no_antenna.sh
step handoff_lef_layers.case tests/cases/handoff_lef_single_layer.sh

# the cumulative antenna step on report excerpts of both levels, and on a copy that lost a ratio line
step cumulative_antennas.case tests/cases/cumulative_antennas.sh

# the workload's idle counts on an RTL copy whose passes leave a read cycle idle per record
step record_gap.case tests/cases/record_gap.sh

# reset values after an aborted capture, on an RTL copy whose incomplete flag has no reset
step incomplete_reset.case tests/cases/incomplete_reset.sh

# the partition's equalizer at every EQ_TAPS from 2 to 6, and on an RTL copy that adds a product past
# the last tap
step equalizer_taps python3 scripts/equalizer_taps.py
step equalizer_group.case tests/cases/equalizer_group.sh

step dpe_channel.place wait "$flow"
cat "$out/flow.log" >>"$out/dpe_channel.place.log"
signoff_step dpe_channel.early signoff/dpe_channel.toml --early build/dpe_channel/place.odb --out "$out/dpe_channel.early"
step dpe_channel.floorplan make check-floorplan-dpe_channel

# the top's netlist needs the partition's views, written from the placed partition
step elkins_dpe.synth make synth-elkins_dpe
signoff_step elkins_dpe.early signoff/elkins_dpe.toml --early build/elkins_dpe/synth.v --out "$out/elkins_dpe.early"

# the top's floorplan and grid, and the sign-off configuration's supply taps against them
step elkins_dpe.pdn make pdn-elkins_dpe
step supply_taps python3 scripts/supply_taps.py build/elkins_dpe/results/ihp-sg13g2/elkins_dpe/base/supply_taps.txt \
    signoff/elkins_dpe.toml --check
step supply_taps.case tests/cases/supply_taps_moved.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
