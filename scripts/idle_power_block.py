#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

from idle_power import RATIO_LIMIT, ANNOTATION_LIMIT, RUNS, STDCELL_LIBERTY, SRAM_LIBERTY, figures
from scan_shift_sim import CheckError, SRAM_VERILOG, results_dir, run, write_cell_models

ROOT = Path(__file__).resolve().parent.parent
HARNESS = "idle_power_harness"
SCOPE = f"{HARNESS}/bench/dut"
PARTITIONS = [f"u_channel{k}" for k in range(4)]
PARTITION_GATES = ["u_data_gate.u_gate", "u_register_gate.u_gate"]
TOP_GATES = ["u_skew_estimator.u_clock_gate.u_gate"]
CLOCK_PERIOD_NS = 8.333

# the bench is instantiated unchanged, and the dump covers exactly the window, so the dump run ends there
HARNESS_SOURCE = f"""`timescale 1ns/1ps

module {HARNESS};

  elkins_dpe_tb bench ();

  real dump_start_ns;
  real dump_end_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("dump_start_ns=%f", dump_start_ns) && $value$plusargs("dump_end_ns=%f", dump_end_ns)
        && $value$plusargs("dump_file=%s", dump_file)) begin
      #(dump_start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, {HARNESS}.bench.dut);
      #(dump_end_ns - dump_start_ns);
      $display("DUMP END %0.1f ns, %0d beats", $realtime, bench.beat_cycle.size());
      $finish;
    end
  end

endmodule
"""

TRACE_CONFIG = f"""`verilator_config
tracing_off -scope "*"
tracing_on -scope "{HARNESS}.bench.dut*"
"""

POWER_SCRIPT = """read_liberty {stdcell}
{macro_libraries}
read_verilog {partition}
read_verilog {top}
link_design elkins_dpe
read_sdc {sdc}
read_spef {top_spef}
{partition_spef}
read_saif -scope {scope} {saif}
report_activity_annotation -report_annotated > {annotated}
set pins [open {pins} w]
foreach pin [get_pins -hierarchical *] {{
  puts $pins "[get_property $pin direction] [get_full_name $pin]"
}}
close $pins
set table [open {instances} w]
foreach inst [sta::network_leaf_instances] {{
  puts $table "[get_full_name $inst]\\t[get_property $inst ref_name]\\t[lindex [sta::instance_power $inst [sta::cmd_scene]] 3]"
}}
close $table
report_power -digits 6 > {report}
"""


def open_gates(text, gates, source):
    for gate in gates:
        block = re.search(rf"sg13g2_slgcp_1 \\{re.escape(gate)} \s*\(\.GATE\(([^()]*?)\)", text)
        if not block:
            raise CheckError(f"no root gate {gate} in {source}")
        text = text[:block.start(1)] + "1'b1" + text[block.end(1):]
    return text


def without_fill(text):
    return re.sub(r"^\s*sg13g2_fill_\d+ \S+ \(\);\n", "", text, flags=re.M)


def group_power(instances):
    groups = {"top": 0.0, "macros": 0.0}
    for name in PARTITIONS:
        groups[name] = 0.0
    count = 0
    for line in Path(instances).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise CheckError(f"unparsed line in {instances}: {line}")
        name, cell, power = fields[0].replace("\\", ""), fields[1], float(fields[2])
        count += 1
        if cell.startswith("RM_"):
            groups["macros"] += power
            continue
        owner = name.split("/", 1)[0] if "/" in name else "top"
        groups[owner if owner in PARTITIONS else "top"] += power
    if count == 0:
        raise CheckError(f"no instances in {instances}")
    groups["block"] = groups["top"] + sum(groups[name] for name in PARTITIONS)
    return groups


def annotation(annotated, pins):
    seen = set(line.split(None, 1)[1].strip() for line in Path(annotated).read_text().splitlines()
               if line.startswith(" saif "))
    counted = [line.split(None, 1)[1] for line in Path(pins).read_text().splitlines() if not line.startswith("internal ")]
    if not counted:
        raise CheckError(f"no pins listed in {pins}")
    return sum(1 for p in counted if p in seen), len(counted)


def window_saif(path, start_ps, end_ps, cycles):
    # verilator counts the time before $dumpvars into DURATION and the T0 of every net, which would scale
    # every rate by the window's share of the run, so that time is taken out again
    text = path.read_text()
    duration = re.search(r"^\(DURATION (\d+)\)$", text, re.M)
    if not duration or abs(int(duration.group(1)) - end_ps) > 1000:
        raise CheckError(f"{path} does not end at {end_ps} ps")
    span = int(duration.group(1)) - start_ps

    def shift(match):
        value = int(match.group(1)) - start_ps
        if value < 0:
            raise CheckError(f"{path} has a net with less T0 than the time before the window")
        return f"(T0 {value})"

    text = re.sub(r"\(T0 (\d+)\)", shift, text)
    text = text[:duration.start()] + f"(DURATION {span})" + text[duration.end():]
    path.write_text(text)

    clock = re.search(r"^\s+\(clk \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)$", text, re.M)
    if not clock or abs(int(clock.group(1)) - 2 * cycles) > 2:
        raise CheckError(f"clk of {path} toggles {clock.group(1) if clock else 'never'} times, "
                         f"not twice in each of {cycles} cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default=str(ROOT / "build/elkins_dpe"), help="folder with the top's final.v and final.spef")
    parser.add_argument("--partition", default=str(ROOT / "build/dpe_channel"),
                        help="folder with the partition's final.v and final.spef")
    parser.add_argument("--sdc", help="top constraints (default: the top flow's 6_final.sdc)")
    parser.add_argument("--open-root-gates", action="store_true",
                        help="check copies of the netlists whose root clock gates never close")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--build", default=str(ROOT / "build/own/power_block"))
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    top_netlist = Path(args.top) / "final.v"
    top_spef = Path(args.top) / "final.spef"
    partition_netlist = Path(args.partition) / "final.v"
    partition_spef = Path(args.partition) / "final.spef"
    sdc = Path(args.sdc or results_dir("elkins_dpe") / "6_final.sdc")
    for f in (top_netlist, top_spef, partition_netlist, partition_spef, sdc):
        if not f.exists():
            raise CheckError(f"missing {f}")

    # netlists for power, and copies without fill cells for simulation
    top_text = top_netlist.read_text()
    partition_text = partition_netlist.read_text()
    if args.open_root_gates:
        top_text = open_gates(top_text, TOP_GATES, top_netlist)
        partition_text = open_gates(partition_text, PARTITION_GATES, partition_netlist)
        top_netlist = build / "elkins_dpe_open_gates.v"
        partition_netlist = build / "dpe_channel_open_gates.v"
        top_netlist.write_text(top_text)
        partition_netlist.write_text(partition_text)
        print(f"checking copies {top_netlist} and {partition_netlist} in which "
              f"{', '.join(TOP_GATES + PARTITION_GATES)} are always enabled")
    top_simulated = build / "elkins_dpe_sim.v"
    partition_simulated = build / "dpe_channel_sim.v"
    top_simulated.write_text(without_fill(top_text))
    partition_simulated.write_text(without_fill(partition_text))

    # gate-level bench of the whole block
    design = json.loads((ROOT / "designs/elkins_dpe.json").read_text())
    bench = [ROOT / f for f in design["bench"]["files"]]
    macros = [m for m in design["macros"] if m.startswith("RM_")]
    models = write_cell_models(ROOT / "build/own/cells")
    srams = [SRAM_VERILOG / f"{m}.v" for m in macros] + [SRAM_VERILOG / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    harness = build / "harness.sv"
    harness.write_text(HARNESS_SOURCE)
    config = build / "trace.vlt"
    config.write_text(TRACE_CONFIG)
    sources = [config] + models + srams + [partition_simulated, top_simulated] + bench + [harness]
    for f in sources:
        if not f.exists():
            raise CheckError(f"missing {f}")
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", str(args.threads),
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

    # activity of each run over its window
    macro_libraries = "\n".join(f"read_liberty {SRAM_LIBERTY / f'{m}_typ_1p20V_25C.lib'}" for m in macros)
    for m in macros:
        if not (SRAM_LIBERTY / f"{m}_typ_1p20V_25C.lib").exists():
            raise CheckError(f"missing Liberty of {m}")
    results = {}
    for name, (start_figure, end_figure) in RUNS.items():
        plain_log = build / f"{name}.log"
        run([str(simulator), f"+test={name}"], plain_log)
        window = figures(plain_log)
        if start_figure not in window or end_figure not in window:
            raise CheckError(f"{plain_log} prints no {start_figure} or {end_figure}")
        start_ns, end_ns = float(window[start_figure]), float(window[end_figure])
        saif = build / f"{name}.saif"
        dump_log = build / f"{name}.dump.log"
        run([str(simulator), f"+test={name}", f"+dump_start_ns={start_ns}", f"+dump_end_ns={end_ns}",
             f"+dump_file={saif}"], dump_log)
        if not re.search(rf"^DUMP END {end_ns:.1f} ns", dump_log.read_text(errors="replace"), re.M):
            raise CheckError(f"the dump run of {name} did not end at {end_ns:.1f} ns, see {dump_log}")
        window_saif(saif, round(start_ns * 1000), round(end_ns * 1000), round((end_ns - start_ns) / CLOCK_PERIOD_NS))

        files = {kind: build / f"{name}.{kind}" for kind in ("report", "annotated", "pins", "instances")}
        script = build / f"{name}.power.tcl"
        script.write_text(POWER_SCRIPT.format(
            stdcell=STDCELL_LIBERTY, macro_libraries=macro_libraries, partition=partition_netlist, top=top_netlist,
            sdc=sdc, top_spef=top_spef, scope=SCOPE, saif=saif,
            partition_spef="\n".join(f"read_spef -path {p} {partition_spef}" for p in PARTITIONS), **files))
        run(["sta", "-no_splash", "-exit", "-threads", str(args.threads), str(script)], build / f"{name}.power.log")
        groups = group_power(files["instances"])
        hit, total = annotation(files["annotated"], files["pins"])
        results[name] = (groups, hit, total)
        print(f"{name}: {start_ns:.1f} to {end_ns:.1f} ns, standard cells {groups['block'] * 1e3:.3f} mW "
              f"(top {groups['top'] * 1e3:.3f}, "
              + ", ".join(f"{p} {groups[p] * 1e3:.3f}" for p in PARTITIONS)
              + f"; macros {groups['macros'] * 1e3:.3f} mW excluded), "
              f"{hit} of {total} pins annotated ({100.0 * hit / total:.1f}%)")

    # verdict on the top's own logic and on the whole block
    print(f"simulated: elkins_dpe_tb +test=idle and +test=workload on {top_netlist.name} with {partition_netlist.name} "
          f"in {', '.join(PARTITIONS)} (zero delay), activity of the whole dut read from SAIF, typ_1p20V_25C")
    poor = [name for name, result in results.items() if result[1] < ANNOTATION_LIMIT * result[2]]
    if poor:
        print(f"IDLE POWER BLOCK FAIL: activity annotation below {ANNOTATION_LIMIT:.0%} in {', '.join(poor)}")
        return 1
    idle, workload = results["idle"][0], results["workload"][0]
    failed = []
    for part, label in (("top", "top's own logic"), ("block", "whole block")):
        ratio = idle[part] / workload[part]
        print(f"{label}: idle {idle[part] * 1e3:.3f} mW is {ratio:.1%} of workload {workload[part] * 1e3:.3f} mW")
        if ratio > RATIO_LIMIT:
            failed.append(label)
    if failed:
        print(f"IDLE POWER BLOCK FAIL: {' and '.join(failed)} over {RATIO_LIMIT:.0%}, standard cells only")
        return 1
    print(f"IDLE POWER BLOCK PASS: top's own logic {idle['top'] / workload['top']:.1%} and whole block "
          f"{idle['block'] / workload['block']:.1%} (limit {RATIO_LIMIT:.0%}), standard cells only")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(error)
        print(f"IDLE POWER BLOCK FAIL: {str(error).splitlines()[0]}")
        sys.exit(1)
