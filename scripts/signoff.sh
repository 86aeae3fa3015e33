#!/usr/bin/env bash
# sign-off of every level from its final database, and the project's own checks
# Groups: partition, top, own, or all of them in turn; release runs the
# release bars of both levels, each into a folder of its own. Every step of a group
# runs, also after a failure, and the last line gives the totals.
set -uo pipefail
cd "$(dirname "$0")/.."

groups=${1:-partition top own}
out=build/signoff_all
mkdir -p "$out"
passed=0
failed=()

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" >"$out/$name.log" 2>&1; then
        echo "   passed"
        passed=$((passed + 1))
    else
        echo "   FAILED (log: $out/$name.log)"
        failed+=("$name")
    fi
    grep -E "^(SIGNOFF|[A-Z ]+(PASS|FAIL))" "$out/$name.log" | tail -n 3 | sed 's/^/   | /'
}

run_group() {
    case $1 in
    partition) partition ;;
    top) top ;;
    own) own ;;
    release) release ;;
    *) echo "unknown group $1"; failed+=("$1") ;;
    esac
}

partition() {
    step signoff.dpe_channel signoff run signoff/dpe_channel.toml --record -j 8
}

top() {
    step signoff.elkins_dpe signoff run signoff/elkins_dpe.toml --record -j 8
}

release() {
    step release.dpe_channel signoff run signoff/dpe_channel.toml --release -j 8 --out build/signoff/release_dpe_channel
    step release.elkins_dpe signoff run signoff/elkins_dpe.toml --release -j 8 --out build/signoff/release_elkins_dpe
}

own() {
    # clock trees
    step clock.dpe_channel make clock-report-dpe_channel
    step clock.elkins_dpe make clock-report-elkins_dpe

    # scan chains, reset and idle power on the final netlists
    step scan.dpe_channel python3 scripts/scan_shift_sim.py dpe_channel --threads 2
    step scan.elkins_dpe python3 scripts/scan_shift_sim.py elkins_dpe --threads 2
    step sequence_copy python3 scripts/sequence_copy.py
    step reset.rtl python3 scripts/reset_four_state.py
    step equalizer_taps python3 scripts/equalizer_taps.py
    step reset.dpe_channel python3 scripts/reset_four_state.py dpe_channel --netlist build/dpe_channel/final.v \
        --build build/own/reset_netlist
    step reset.elkins_dpe python3 scripts/reset_four_state.py elkins_dpe --netlist build/elkins_dpe/final.v \
        --partition-netlist build/dpe_channel/final.v --build build/own/reset_netlist
    step supply_taps python3 scripts/supply_taps.py build/elkins_dpe/results/ihp-sg13g2/elkins_dpe/base/supply_taps.txt \
        signoff/elkins_dpe.toml --check
    step idle_power python3 scripts/idle_power.py
    step idle_power.block python3 scripts/idle_power_block.py

    # antenna ratios in each level's GDS, a diode counted only from the layer that joins it
    step antenna.dpe_channel python3 scripts/antenna_strict.py dpe_channel --threads 2
    step antenna.elkins_dpe python3 scripts/antenna_strict.py elkins_dpe --threads 2

    # flat timing across the hierarchy
    for mode in func shift; do
        for corner in slow fast; do
            step "flat.$mode.$corner" env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=build/elkins_dpe \
                FLAT_PARTITION=build/dpe_channel FLAT_REPORTS=build/own/flat/${mode}_$corner \
                sta -no_splash -no_init -exit -threads 1 scripts/flat_timing.tcl
        done
    done
}

for group in $groups; do
    run_group "$group"
done
echo "$groups: $passed passed, ${#failed[@]} failed${failed:+: ${failed[*]}}"
[ "${#failed[@]}" -eq 0 ]
