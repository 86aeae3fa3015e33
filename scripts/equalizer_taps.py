#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift_sim import CheckError, SRAM_VERILOG, run, write_cell_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/dpe_channel_taps_tb.sv"
TAP_COUNTS = [2, 3, 4, 5, 6]
SEEDS = [1, 2]
BUILDS_AT_ONCE = 2
TIME_LIMIT_S = 120


def build(folder, rtl, taps, cells):
    design = json.loads((ROOT / "designs/dpe_channel.json").read_text())
    sources = list(cells)
    sources += [SRAM_VERILOG / f"{m}.v" for m in design["macros"]]
    sources += [SRAM_VERILOG / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sources += [rtl / Path(f).relative_to("rtl") for f in design["files"]]
    sources += [ROOT / "model/dpe_model_pkg.sv", ROOT / "tb/dpe_bench_pkg.sv", BENCH]
    for f in sources:
        if not Path(f).exists():
            raise CheckError(f"missing {f}")

    # Verilator is two-state, so every value that the RTL leaves unknown (an array read past its end, a
    # flop without reset) is made a random value of the run's seed, which the model then differs from
    folder.mkdir(parents=True, exist_ok=True)
    run(["verilator", "--binary", "--timing", "-j", "2", "--top-module", "dpe_channel_taps_tb", f"-GEQ_TAPS={taps}",
         "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
         "--timescale", "1ns/1ps", "--Mdir", str(folder / "obj"), "-o", "bench"] + [str(f) for f in sources],
        folder / "build.log")


def simulate(folder, taps, seed):
    log = folder / f"seed{seed}.log"
    command = [str(folder / "obj/bench"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+seed={seed}"]
    try:
        with open(log, "w") as out:
            subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return False, f"EQ_TAPS {taps}, seed {seed}: timed out after {TIME_LIMIT_S} s ({log})"
    text = log.read_text(errors="replace")
    # Verilator's own report lines after $finish begin with a dash
    lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
    passed = lines[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in lines and not any(line.startswith("ERROR") for line in lines)
    notes = [line for line in lines if line.startswith(("NOTE", "ERROR"))]
    summary = notes[-1] if passed else "; ".join([line for line in notes if line.startswith("ERROR")][:3] or notes[-1:])
    return passed, f"EQ_TAPS {taps}, seed {seed}: {'pass' if passed else 'FAIL'} ({summary})"


def check(taps, rtl, folder, cells):
    build(folder, rtl, taps, cells)
    return [simulate(folder, taps, seed) for seed in SEEDS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--taps", type=int, nargs="*", default=TAP_COUNTS)
    parser.add_argument("--build", type=Path, default=ROOT / "build/own/equalizer_taps")
    args = parser.parse_args()

    # the cell models are written once, before the builds read them
    cells = write_cell_models(ROOT / "build/own/cells")
    with ThreadPoolExecutor(max_workers=BUILDS_AT_ONCE) as pool:
        jobs = [pool.submit(check, taps, args.rtl.resolve(), args.build / f"taps{taps}", cells) for taps in args.taps]
        results = [item for job in jobs for item in job.result()]
    for _, line in results:
        print(line)
    failures = sum(not passed for passed, _ in results)
    print(f"EQUALIZER TAPS {'PASS' if failures == 0 else 'FAIL'}: {len(results)} runs, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(error)
        print("EQUALIZER TAPS FAIL")
        sys.exit(1)
