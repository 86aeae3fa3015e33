#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from scan_shift_sim import CLOCK_GATE_MODEL, SRAM_VERILOG

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["elkins_dpe", "dpe_channel"]
TIME_LIMIT_S = 600


def simulate(level, drop, build):
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    files = [ROOT / f for f in design["files"]]

    # a copy of one RTL file with one line removed, to see the check fail
    if drop:
        original, text = ROOT / drop[0], drop[1]
        if original not in files:
            raise RuntimeError(f"{drop[0]} is not a source of {level}")
        lines = original.read_text().splitlines(keepends=True)
        hits = [i for i, line in enumerate(lines) if text in line]
        if not hits:
            raise RuntimeError(f"no line of {drop[0]} contains {text!r}")
        copy = build / original.name
        copy.write_text("".join(lines[:hits[0]] + lines[hits[0] + 1:]))
        print(f"{drop[0]} line {hits[0] + 1} removed in {copy}: {lines[hits[0]].strip()}")
        files = [copy if f == original else f for f in files]

    macros = [m for m in design["macros"] if m.startswith("RM_")]
    models = [SRAM_VERILOG / f"{m}.v" for m in macros] + [SRAM_VERILOG / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    gate = build / "clock_gate.v"
    gate.write_text(CLOCK_GATE_MODEL)
    bench = ROOT / "scripts" / f"reset_four_state.{level}.sv"
    for f in files + models + [bench]:
        if not f.exists():
            raise RuntimeError(f"missing {f}")

    image = build / "bench.vvp"
    compile_log = build / "compile.log"
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_four_state_bench", "-o", str(image)]
                                + [str(f) for f in files + models + [gate, bench]], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"iverilog failed, see {compile_log}")
    run_log = build / "run.log"
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", str(image)], stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    output = run_log.read_text()
    for line in output.splitlines():
        if line.startswith(("ERROR", "NOTE", "RESET")):
            print(f"{level}: {line}")
    if result.returncode != 0:
        raise RuntimeError(f"vvp exited with {result.returncode}, see {run_log}")
    return re.search(r"^RESET FOUR-STATE PASS$", output, re.M) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", default=LEVELS, help="elkins_dpe, dpe_channel or both (default)")
    parser.add_argument("--drop", nargs=2, metavar=("FILE", "TEXT"),
                        help="simulate a copy of FILE without its first line that contains TEXT")
    parser.add_argument("--build", default=str(ROOT / "build/own/reset"))
    args = parser.parse_args()

    verdicts = []
    for level in args.levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")
        build = Path(args.build) / level
        build.mkdir(parents=True, exist_ok=True)
        try:
            passed = simulate(level, args.drop, build)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"{level}: {error}")
            passed = False
        verdicts.append((level, passed))

    failed = [level for level, passed in verdicts if not passed]
    summary = ", ".join(f"{level} {'pass' if passed else 'FAIL'}" for level, passed in verdicts)
    if failed:
        print(f"RESET FOUR-STATE FAIL: {summary}")
        return 1
    print(f"RESET FOUR-STATE PASS: {summary}; every control output known after reset from an all-X start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
