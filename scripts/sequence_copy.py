#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift_sim import CheckError, SRAM_VERILOG, run, write_cell_models

RUNS = ["workload", "capture", "stop_start", "deskew", "deskew_edges", "reset_main"]
MINIMUM_CYCLES = 10000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/own/sequence_copy")
    parser.add_argument("--tap", type=int, default=None,
                        help="build a copy whose output-valid tap is this stage instead of 13")
    arguments = parser.parse_args()
    build = ROOT / arguments.build
    build.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "designs/elkins_dpe.json").read_text())
    files = [ROOT / f for f in design["files"]]
    if arguments.tap is not None:
        # the bad input: the copy taps the wrong stage of the valid history
        variant = build / "capture_control.sv"
        text = (ROOT / "rtl/capture_control.sv").read_text()
        tapped = "assign output_valid = accepted_history[13];"
        if tapped not in text:
            raise CheckError(f"SEQUENCE COPY FAIL: rtl/capture_control.sv has no line '{tapped}'")
        variant.write_text(text.replace(tapped, f"assign output_valid = accepted_history[{arguments.tap}];"))
        files = [variant if f.name == "capture_control.sv" else f for f in files]

    macros = [m for m in design["macros"] if m.startswith("RM_")]
    sources = write_cell_models(build / "cells")
    sources += [SRAM_VERILOG / f"{m}.v" for m in macros] + [SRAM_VERILOG / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sources += files + [ROOT / f for f in design["bench"]["files"]] + [ROOT / "scripts/sequence_copy.sv"]
    shutil.rmtree(build / "obj", ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", "3", "--top-module", "sequence_copy_tb", "-Wno-fatal",
         "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--Mdir", str(build / "obj"),
         "-o", "bench"] + [str(f) for f in sources], build / "build.log")

    failures = 0
    for test in RUNS:
        log = build / f"{test}.log"
        with open(log, "w") as out:
            subprocess.run([str(build / "obj/bench"), f"+test={test}", "+period_ns=8.333"], stdout=out,
                           stderr=subprocess.STDOUT, cwd=ROOT, timeout=600)
        text = log.read_text(errors="replace")
        found = re.search(r"^COPY CHECK compared (\d+) cycles, (\d+) mismatches$", text, re.M)
        bench = "BENCH PASS" if re.search(r"^BENCH PASS$", text, re.M) else "bench did not pass"
        if not found:
            print(f"test={test}: no COPY CHECK line ({log})")
            failures += 1
            continue
        compared, mismatches = int(found.group(1)), int(found.group(2))
        good = mismatches == 0 and compared >= MINIMUM_CYCLES
        print(f"test={test}: {compared} cycles compared, {mismatches} mismatches, {bench}"
              f"{'' if good else ' <- FAIL'}")
        failures += not good
    print(f"SEQUENCE COPY {'PASS' if failures == 0 else 'FAIL'}: {len(RUNS)} runs, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(error)
        print("SEQUENCE COPY FAIL")
        sys.exit(1)
