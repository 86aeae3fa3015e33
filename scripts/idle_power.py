#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

from scan_shift_sim import CheckError, PDK_ROOT, SRAM_VERILOG, results_dir, run, write_cell_models

ROOT = Path(__file__).resolve().parent.parent
LEVEL = "dpe_channel"
INSTANCE = "u_channel0"
HARNESS = "idle_power_harness"
SCOPE = f"{HARNESS}/bench/dut/{INSTANCE}"
RATIO_LIMIT = 0.15
ANNOTATION_LIMIT = 0.90
THREADS = 4
ROOT_GATES = ["u_data_gate.u_gate", "u_register_gate.u_gate"]
STDCELL_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
RUNS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("workload_start_ns", "workload_end_ns")}

# the bench is instantiated unchanged, and the dump is switched on from outside it
HARNESS_SOURCE = f"""`timescale 1ns/1ps

module {HARNESS};

  elkins_dpe_tb bench ();

  real dump_start_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("dump_start_ns=%f", dump_start_ns) && $value$plusargs("dump_file=%s", dump_file)) begin
      #(dump_start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, {HARNESS}.bench.dut.{INSTANCE});
    end
  end

endmodule
"""

TRACE_CONFIG = f"""`verilator_config
tracing_off -scope "*"
tracing_on -scope "{HARNESS}.bench.dut.{INSTANCE}*"
"""


def figures(log):
    text = Path(log).read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"BENCH FAIL|%Error|Assertion failed", text):
        raise CheckError(f"the bench did not pass, see {log}")
    return {name: value for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}


def truncate_vcd(path, end_ps):
    # cut the dump at the first time step past the window, and close it at the window's end
    pattern = re.compile(rb"\n#(\d+)\n")
    chunk_size = 64 << 20
    cut = None
    last = None
    with open(path, "rb") as vcd:
        offset = 0
        while cut is None:
            vcd.seek(offset)
            chunk = vcd.read(chunk_size)
            for match in pattern.finditer(chunk):
                time = int(match.group(1))
                if time > end_ps:
                    cut = offset + match.start() + 1
                    break
                last = time
            if len(chunk) < chunk_size:
                break
            offset += len(chunk) - 64
    if cut is None or last is None:
        raise CheckError(f"{path} does not reach {end_ps} ps")
    os.truncate(path, cut)
    if last < end_ps:
        with open(path, "ab") as vcd:
            vcd.write(f"#{end_ps}\n".encode())


def power_script(netlist, spef, sdc, vcd, macros, report, annotated, pins):
    libraries = [STDCELL_LIBERTY] + [SRAM_LIBERTY / f"{m}_typ_1p20V_25C.lib" for m in macros]
    for f in libraries:
        if not f.exists():
            raise CheckError(f"missing {f}")
    lines = [f"read_liberty {f}" for f in libraries]
    lines += [
        f"read_verilog {netlist}",
        f"link_design {LEVEL}",
        f"read_sdc {sdc}",
        f"read_spef {spef}",
        f"read_vcd -scope {SCOPE} {vcd}",
        f"report_activity_annotation -report_annotated > {annotated}",
        f"set pins [open {pins} w]",
        "foreach pin [get_pins -hierarchical *] {",
        "  puts $pins \"[get_property $pin direction] [get_full_name $pin]\"",
        "}",
        "close $pins",
        f"report_power -digits 6 > {report}",
    ]
    return "\n".join(lines) + "\n"


def read_power(report):
    groups = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = float(fields[4])
    if "Total" not in groups or "Macro" not in groups:
        raise CheckError(f"no power groups in {report}")
    return groups


def annotation(annotated, pins):
    # internal pins of the Liberty state tables have no net and are left out of the count
    seen = set(line.split(None, 1)[1].strip() for line in Path(annotated).read_text().splitlines()
               if line.startswith("  vcd "))
    counted = [line.split(None, 1)[1] for line in Path(pins).read_text().splitlines() if not line.startswith("internal ")]
    if not counted:
        raise CheckError(f"no pins listed in {pins}")
    return sum(1 for p in counted if p in seen), len(counted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="partition netlist (default: the flow's 6_final.v)")
    parser.add_argument("--spef", help="partition parasitics (default: the flow's 6_final.spef)")
    parser.add_argument("--sdc", help="partition constraints (default: the flow's 6_final.sdc)")
    parser.add_argument("--open-root-gates", action="store_true",
                        help="check a copy of the netlist whose two root clock gates never close")
    parser.add_argument("--build", default=str(ROOT / "build/own/power"))
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist or results_dir(LEVEL) / "6_final.v")
    spef = Path(args.spef or results_dir(LEVEL) / "6_final.spef")
    sdc = Path(args.sdc or results_dir(LEVEL) / "6_final.sdc")
    for f in (netlist, spef, sdc):
        if not f.exists():
            raise CheckError(f"missing {f}")

    # netlist for power, and a copy without fill cells for simulation
    text = netlist.read_text()
    if args.open_root_gates:
        for gate in ROOT_GATES:
            block = re.search(rf"sg13g2_slgcp_1 \\{re.escape(gate)} \s*\(\.GATE\(([^()]*?)\)", text)
            if not block:
                raise CheckError(f"no root gate {gate} in {netlist}")
            text = text[:block.start(1)] + "1'b1" + text[block.end(1):]
        netlist = build / f"{LEVEL}_open_gates.v"
        netlist.write_text(text)
        print(f"checking a copy {netlist} in which {' and '.join(ROOT_GATES)} are always enabled")
    simulated = build / f"{LEVEL}_sim.v"
    simulated.write_text(re.sub(r"^\s*sg13g2_fill_\d+ \S+ \(\);\n", "", text, flags=re.M))

    # gate-level bench
    design = json.loads((ROOT / "designs/elkins_dpe.json").read_text())
    rtl = [ROOT / f for f in design["files"] if Path(f).stem != LEVEL]
    bench = [ROOT / f for f in design["bench"]["files"]]
    macros = [m for m in design["macros"] if m.startswith("RM_")]
    models = write_cell_models(ROOT / "build/own/cells")
    srams = [SRAM_VERILOG / f"{m}.v" for m in macros] + [SRAM_VERILOG / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    harness = build / "harness.sv"
    harness.write_text(HARNESS_SOURCE)
    config = build / "trace.vlt"
    config.write_text(TRACE_CONFIG)
    sources = [config] + models + srams + [simulated] + rtl + bench + [harness]
    for f in sources:
        if not f.exists():
            raise CheckError(f"missing {f}")
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", str(THREADS),
               "--top-module", HARNESS, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--timescale", "1ns/1ps", "--Mdir", str(build / "obj"), "-o", "bench"] + [str(f) for f in sources]
    stamp = hashlib.sha256(" ".join(command).encode())
    for f in sources:
        stamp.update(f.read_bytes())
    stamp_file = build / "obj" / "stamp"
    if not (stamp_file.exists() and stamp_file.read_text() == stamp.hexdigest()):
        run(command, build / "build.log")
        stamp_file.write_text(stamp.hexdigest())
    simulator = build / "obj" / "bench"

    # activity of each run over its FIGURE window
    results = {}
    for name, (start_figure, end_figure) in RUNS.items():
        plain_log = build / f"{name}.log"
        run([str(simulator), f"+test={name}"], plain_log)
        window = figures(plain_log)
        if start_figure not in window or end_figure not in window:
            raise CheckError(f"{plain_log} prints no {start_figure} or {end_figure}")
        start_ns, end_ns = float(window[start_figure]), float(window[end_figure])
        vcd = build / f"{name}.vcd"
        dump_log = build / f"{name}.dump.log"
        run([str(simulator), f"+test={name}", f"+dump_start_ns={start_ns}", f"+dump_file={vcd}"], dump_log)
        again = figures(dump_log)
        if (again.get(start_figure), again.get(end_figure)) != (window[start_figure], window[end_figure]):
            raise CheckError(f"the dump run of {name} moved its window, see {dump_log}")
        truncate_vcd(vcd, round(end_ns * 1000))

        report = build / f"{name}.power.rpt"
        annotated = build / f"{name}.annotated.txt"
        pins = build / f"{name}.pins.txt"
        script = build / f"{name}.power.tcl"
        script.write_text(power_script(netlist, spef, sdc, vcd, macros, report, annotated, pins))
        run(["sta", "-no_splash", "-exit", str(script)], build / f"{name}.power.log")
        groups = read_power(report)
        hit, total = annotation(annotated, pins)
        cell_power = groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0)
        results[name] = (cell_power, groups, hit, total, end_ns - start_ns)
        print(f"{name}: {start_ns:.1f} to {end_ns:.1f} ns, standard-cell power {cell_power * 1e3:.3f} mW "
              f"(clock {groups['Clock'] * 1e3:.3f}, sequential {groups['Sequential'] * 1e3:.3f}, "
              f"combinational {groups['Combinational'] * 1e3:.3f}; macros {groups['Macro'] * 1e3:.3f} mW excluded), "
              f"{hit} of {total} pins annotated ({100.0 * hit / total:.1f}%)")

    # verdict
    idle, workload = results["idle"][0], results["workload"][0]
    ratio = idle / workload
    poor = [name for name, result in results.items() if result[2] < ANNOTATION_LIMIT * result[3]]
    print(f"simulated: elkins_dpe_tb +test=idle and +test=workload on the top RTL with every partition replaced by "
          f"{netlist.name} (zero delay), activity of dut.{INSTANCE} read from VCD by net and pin name")
    if poor:
        print(f"IDLE POWER FAIL: activity annotation below {ANNOTATION_LIMIT:.0%} in {', '.join(poor)}")
        return 1
    verdict = "PASS" if ratio <= RATIO_LIMIT else "FAIL"
    print(f"IDLE POWER {verdict}: {LEVEL} idle {idle * 1e3:.3f} mW is {ratio:.1%} of workload {workload * 1e3:.3f} mW "
          f"(limit {RATIO_LIMIT:.0%}), typ_1p20V_25C, standard cells only")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(error)
        print(f"IDLE POWER FAIL: {str(error).splitlines()[0]}")
        sys.exit(1)
