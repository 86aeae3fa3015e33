#!/usr/bin/env python3
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift_sim import CheckError, SRAM_VERILOG, run, write_cell_models

BUILD = ROOT / "build/own/workload_faults"

# each fault breaks the power-virus stimulus in one way, and the workload run must name it
FAULTS = {
    "correlated": r"correlate by 1\.000 at lag 5, the noise is not uncorrelated",
    "half_scale": r"spans -1024 to 1023, not the full 12-bit scale",
    "gaps": r"adc_valid was low in \d+ of \d+ workload cycles",
    "zero_equalizer": r"the channel 2 field changed in 0 of",
    "no_est_auto": r"estimator passes were seen in the workload window",
    "estimator_pauses": r"RECORD_IDLE of channel \d went from \d+ to \d+ across the workload window",
}


def build_bench(folder, rtl=ROOT / "rtl"):
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "designs/elkins_dpe.json").read_text())
    macros = [m for m in design["macros"] if m.startswith("RM_")]
    sources = write_cell_models(ROOT / "build/own/cells")
    sources += [SRAM_VERILOG / f"{m}.v" for m in macros] + [SRAM_VERILOG / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sources += [rtl / Path(f).relative_to("rtl") for f in design["files"]]
    sources += [ROOT / f for f in design["bench"]["files"]]
    run(["verilator", "--binary", "--timing", "-j", "3", "--top-module", design["bench"]["top"], "-Wno-fatal",
         "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--Mdir", str(folder / "obj"),
         "-o", "bench"] + [str(f) for f in sources], folder / "build.log")


def main():
    build_bench(BUILD)

    failures = 0
    for fault, message in [("", None)] + list(FAULTS.items()):
        arguments = ["+test=workload"] + ([f"+workload_fault={fault}"] if fault else [])
        log = BUILD / f"{fault or 'clean'}.log"
        with open(log, "w") as out:
            subprocess.run([str(BUILD / "obj/bench")] + arguments, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
        text = log.read_text(errors="replace")
        passed = re.search(r"^BENCH PASS$", text, re.M) is not None
        if message is None:
            good = passed and "BENCH FAIL" not in text
            print(f"workload without a fault: {'passes' if good else 'FAILS'} ({log})")
        else:
            found = re.search(message, text)
            good = not passed and found is not None
            line = found.group(0) if found else "no matching error"
            print(f"fault {fault}: {'caught' if good else 'NOT CAUGHT'} ({line})")
        failures += not good
    print(f"WORKLOAD FAULTS {'PASS' if failures == 0 else 'FAIL'}: {len(FAULTS)} faults, {failures} wrong outcomes")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(error)
        print("WORKLOAD FAULTS FAIL")
        sys.exit(1)
