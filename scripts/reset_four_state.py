#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from scan_shift_sim import CLOCK_GATE_MODEL, PARTITION, PDK_ROOT, SRAM_VERILOG, TOP

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["elkins_dpe", "dpe_channel"]
TIME_LIMIT_S = 600
CELL_VERILOG = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
OWN_CELLS = ROOT / "scripts/reset_four_state.cells.sv"
REPLACED_CELLS = ["sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_slgcp_1"]


def instance_block(text, name):
    # the netlist writer escapes every name with a $, although Verilog allows it plain
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(name)}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise RuntimeError(f"no instance {name} in the netlist")
    return match


def without_fill(netlist):
    return re.sub(r"^\s*sg13g2_fill_\d+ \S+ \(\);\n", "", Path(netlist).read_text(), flags=re.M)


def prepare_netlists(level, netlist, partition_netlist, untie, build):
    # copies without fill cells, the partition's inside the top
    text = without_fill(netlist)
    if untie:
        block = instance_block(text, untie)
        changed = re.sub(r"\.RESET_B\((.*?)\)(\s*[,)])", lambda m: f".RESET_B(1'b1){m.group(2)}",
                         block.group(0) + ")", count=1, flags=re.S)
        if changed == block.group(0) + ")":
            raise RuntimeError(f"{untie} has no RESET_B")
        text = text[:block.start()] + changed[:-1] + text[block.end():]
        print(f"reset of {untie} tied inactive in the copy")
    copy = build / f"{level}.v"
    copy.write_text(text)
    copies = [copy]
    if level == TOP:
        inner = build / f"{PARTITION}.v"
        inner.write_text(without_fill(partition_netlist))
        copies.append(inner)

    # the kit's cell models, less those that scripts/ models
    cells = build / "cells.v"
    library = (CELL_VERILOG / "sg13g2_stdcell.v").read_text()
    for name in REPLACED_CELLS:
        library, count = re.subn(rf"^module {name} \(.*?^endmodule\n", "", library, flags=re.M | re.S)
        if count != 1:
            raise RuntimeError(f"no model of {name} in the kit")
    cells.write_text(library)
    return [OWN_CELLS, cells, CELL_VERILOG / "sg13g2_udp.v"] + copies


def simulate(level, drop, build, netlist=None, partition_netlist=None, untie=None):
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    files = [ROOT / f for f in design["files"]]
    options = []
    if netlist:
        needed = [netlist, OWN_CELLS, CELL_VERILOG / "sg13g2_stdcell.v"] + ([partition_netlist] if level == TOP else [])
        for f in needed:
            if not Path(f).exists():
                raise RuntimeError(f"missing {f}")
        files = prepare_netlists(level, netlist, partition_netlist, untie, build)
        print(f"{level}: netlist {netlist}" + (f" with {partition_netlist} inside" if level == TOP else ""))
        # module path delays give the SRAM its clock-to-output
        options.append("-gspecify")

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
        result = subprocess.run(["iverilog", "-g2012"] + options + ["-DFUNCTIONAL", "-s", "reset_four_state_bench", "-o", str(image)]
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
    parser.add_argument("--netlist", help="simulate this netlist of the one level given in place of its RTL")
    parser.add_argument("--partition-netlist", help="with --netlist at elkins_dpe, the partition netlist inside the top")
    parser.add_argument("--untie-reset", metavar="FLOP", help="with --netlist, tie the reset of one flop inactive")
    parser.add_argument("--build", default=str(ROOT / "build/own/reset"))
    args = parser.parse_args()
    if args.netlist and (len(args.levels) != 1 or args.drop):
        parser.error("--netlist needs one level and excludes --drop")
    if args.netlist and (args.levels == [TOP]) != bool(args.partition_netlist):
        parser.error("--partition-netlist goes with --netlist at elkins_dpe, and only there")
    if (args.untie_reset or args.partition_netlist) and not args.netlist:
        parser.error("--untie-reset and --partition-netlist need --netlist")

    verdicts = []
    for level in args.levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")
        build = Path(args.build) / level
        build.mkdir(parents=True, exist_ok=True)
        try:
            passed = simulate(level, args.drop, build, args.netlist, args.partition_netlist, args.untie_reset)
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
