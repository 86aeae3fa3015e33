#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
STDCELL = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell"
SRAM_VERILOG = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
TYPICAL_LIBERTY = STDCELL / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PARTITION = "dpe_channel"
TOP = "elkins_dpe"
PARTITIONS = ["u_channel0", "u_channel1", "u_channel2", "u_channel3"]
TAIL_BITS = 64
MINIMUM_MATCH = 32
THREADS = 4

# read_liberty leaves out the clock gate, whose function is a statetable
CLOCK_GATE_MODEL = """module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


class CheckError(Exception):
    pass


def results_dir(level):
    return ROOT / "build" / level / "results/ihp-sg13g2" / level / "base"


def run(command, log, cwd=None, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


def write_cell_models(folder):
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "cells.v"
    if not cells.exists() or cells.stat().st_mtime < TYPICAL_LIBERTY.stat().st_mtime:
        env = dict(os.environ, TMPDIR="/tmp")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {TYPICAL_LIBERTY}; write_verilog -noattr {cells}.tmp"],
            folder / "cells.log", env=env)
        os.replace(f"{cells}.tmp", cells)
    gate = folder / "clock_gate.v"
    gate.write_text(CLOCK_GATE_MODEL)
    return [cells, gate]


def sram_models(netlists):
    text = "".join(Path(n).read_text() for n in netlists)
    names = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))
    files = [SRAM_VERILOG / f"{name}.v" for name in names]
    if files:
        files.append(SRAM_VERILOG / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for f in files:
        if not f.exists():
            raise CheckError(f"no model {f}")
    return files


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def read_chains(report):
    chains = {}
    for number, line in enumerate(Path(report).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise CheckError(f"{report}:{number}: not a chain entry: {line}")
        chains.setdefault(int(fields[0]), []).append(unescape(fields[1].strip()))
    if not chains or sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{report}: chains are not numbered from 0 without gaps")
    return [chains[c] for c in range(len(chains))]


def check_stitch_log(report, chains):
    # the stitching step also logs each chain's length, and the two must agree
    log = Path(str(Path(report).resolve().parent).replace("/results/", "/logs/", 1)) / "3_2_scan_chains.log"
    if not log.exists():
        return None
    logged = {int(c): int(n) for c, n in re.findall(r"^chain (\d+): (\d+) (?:top )?flops", log.read_text(), re.M)}
    for c, chain in enumerate(chains):
        if logged.get(c) != len(chain):
            raise CheckError(f"{log} gives chain {c} {logged.get(c)} flops, {report} {len(chain)}")
    return log


def module_ports(netlist, module):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise CheckError(f"{netlist} has no module {module}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    instances = set(unescape(n) for n in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", match.group(2), re.M))
    return ports, instances


def top_netlist(build, threads):
    final = results_dir(TOP) / "6_final.v"
    if final.exists():
        return final, None
    candidates = [results_dir(TOP) / f"{stage}.odb" for stage in
                  ["6_final", "5_2_route", "5_1_global_route", "4_cts", "3_3_place", "3_2_scan_chains"]]
    candidates = [c for c in candidates if c.exists()]
    if not candidates:
        raise CheckError(f"no netlist or database with chains in {results_dir(TOP)}")
    source = candidates[0]
    netlist = build / f"{source.stem}.v"
    if not netlist.exists() or netlist.stat().st_mtime < source.stat().st_mtime:
        script = build / "write_netlist.tcl"
        script.write_text(f"read_db {source}\nwrite_verilog {netlist}.tmp\n")
        run(["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(script)],
            build / "write_netlist.log")
        os.replace(f"{netlist}.tmp", netlist)
    return netlist, source.name


def instance_span(text, name):
    match = re.search(rf"^\s*\w+\s+{re.escape(verilog_name(name))}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise CheckError(f"no instance {name} to corrupt")
    return match


def scan_input(text, name):
    match = instance_span(text, name)
    pin = re.search(r"\.SCD\((.*?)\)\s*[,)]", match.group(0) + ")", re.S)
    return pin.group(1)


def set_scan_input(text, name, net):
    match = instance_span(text, name)
    block = re.sub(r"\.SCD\((.*?)\)(\s*[,)])", lambda m: f".SCD({net}){m.group(2)}", match.group(0) + ")", count=1, flags=re.S)
    return text[:match.start()] + block[:-1] + text[match.end():]


def corrupt(netlist, chain, kind, copy):
    # cut: one scan input tied low; swap: two neighbouring flops exchange places in the chain
    text = Path(netlist).read_text()
    middle = len(chain) // 2
    first, second, third = chain[middle], chain[middle + 1], chain[middle + 2]
    if kind == "cut":
        text = set_scan_input(text, first, "1'b0")
        change = f"scan input of {first} tied low"
    else:
        into_first, into_second, into_third = (scan_input(text, f) for f in (first, second, third))
        text = set_scan_input(text, second, into_first)
        text = set_scan_input(text, first, into_third)
        text = set_scan_input(text, third, into_second)
        change = f"{first} and {second} swapped"
    Path(copy).write_text(text)
    return change


def bits(values):
    return "".join(str(v) for v in values)


def literal(values):
    return f"{len(values)}'b{bits(reversed(values))}" if values else "1'b0"


def write_bench(path, level, ports, groups, chains, loads, unloads):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;"]
    clocks = [clock for clock, _ in groups]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    chain_count = len(chains)
    lines.append(f"  logic [{chain_count - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{chain_count - 1}:0] scan_out;")
    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            value = "1'b1" if name in ("scan_en", "scan_mode", "rst_n", "ring_rst_n") else "'0"
            connections.append(f".{name}({value})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(f"    {c}" for c in connections))
    lines.append("  );")
    lines.append("")

    # flop states in chain order
    for c, chain in enumerate(chains):
        lines.append(f"  wire [{len(chain) - 1}:0] state{c};")
        for i, path_names in enumerate(chain):
            reference = ".".join(verilog_name(p) for p in path_names)
            lines.append(f"  assign state{c}[{i}] = dut.{reference}.Q;")
    lines.append("")

    lines.append("  task automatic pulse(input int which);")
    for index, clock in enumerate(clocks):
        lines.append(f"    if (which == {index}) begin #10 {clock} = 1'b1; #20 {clock} = 1'b0; #10; end")
    lines.append("  endtask")
    lines.append("")

    for c in range(chain_count):
        for p, pattern in enumerate(loads[c]):
            lines.append(f"  localparam bit [{len(pattern) - 1}:0] LOAD{c}_{p} = {literal(pattern)};")
        lines.append(f"  localparam bit [{len(unloads[c]) - 1}:0] UNLOAD{c} = {literal(unloads[c])};")
        lines.append(f"  bit [{len(unloads[c]) - 1}:0] seen{c};")
    lines.append("")

    # every load is read back from the flops, and the last one is shifted out
    lines.append("  initial begin")
    lines.append("    #100;")
    for p in range(len(loads[0])):
        for index, (clock, members) in enumerate(groups):
            cycles = max(len(chains[c]) for c in members)
            lines.append(f"    for (int t = 0; t < {cycles}; t++) begin")
            for c in members:
                offset = cycles - len(chains[c])
                lines.append(f"      scan_in[{c}] = (t >= {offset}) ? LOAD{c}_{p}[t - {offset}] : 1'b0;")
            lines.append(f"      pulse({index});")
            lines.append("    end")
        for c in range(chain_count):
            lines.append(f"    $display(\"FLOPS {c} {p} %b\", state{c});")
    for index, (clock, members) in enumerate(groups):
        cycles = max(len(unloads[c]) for c in members)
        lines.append(f"    for (int t = 0; t < {cycles}; t++) begin")
        for c in members:
            lines.append(f"      if (t < {len(unloads[c])}) begin")
            lines.append(f"        seen{c}[t] = scan_out[{c}];")
            lines.append(f"        scan_in[{c}] = UNLOAD{c}[t];")
            lines.append("      end")
        lines.append(f"      pulse({index});")
        lines.append("    end")
    for c in range(chain_count):
        lines.append(f"    $display(\"OUT {c} %b\", seen{c});")
    lines.append("    $display(\"SCAN DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def load_patterns(length, count, generator):
    # position codes give every pair of flops a pattern in which they differ, so a swap shows
    patterns = []
    for bit in range(count):
        patterns.append([((length - 1 - k) >> bit) & 1 for k in range(length)])
    patterns.append([generator.randint(0, 1) for _ in range(length)])
    return patterns


def measured_length(out, unload):
    # the chain length is the delay at which the unload pattern reappears
    best = None
    for delay in range(1, len(out) - MINIMUM_MATCH + 1):
        if all(out[delay + t] == unload[t] for t in range(len(out) - delay)):
            best = delay
            break
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=[PARTITION, TOP])
    parser.add_argument("--netlist", help="netlist of the level (default: the flow's final netlist)")
    parser.add_argument("--chains", help="chain report of the level (default: the flow's scan_chains.txt)")
    parser.add_argument("--partition-netlist", help="partition netlist used inside the top")
    parser.add_argument("--partition-chains", help="partition chain report used inside the top")
    parser.add_argument("--build", help="build folder (default: build/own/scan/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--corrupt", choices=["cut", "swap"],
                        help="check a copy of the partition netlist with chain 1 broken in the middle")
    args = parser.parse_args()

    level = args.level
    build = Path(args.build) if args.build else ROOT / "build/own/scan" / level
    build.mkdir(parents=True, exist_ok=True)
    partition_netlist = Path(args.partition_netlist or results_dir(PARTITION) / "6_final.v")
    partition_report = Path(args.partition_chains or results_dir(PARTITION) / "scan_chains.txt")

    # netlists and chain reports
    source = None
    if level == PARTITION:
        netlist = Path(args.netlist or partition_netlist)
        report = Path(args.chains or partition_report)
        netlists = [netlist]
    else:
        if args.netlist:
            netlist = Path(args.netlist)
        else:
            netlist, source = top_netlist(build, args.threads)
        report = Path(args.chains or results_dir(TOP) / "scan_chains.txt")
        netlists = [netlist, partition_netlist]
    for f in netlists + [report] + ([partition_report] if level == TOP else []):
        if not Path(f).exists():
            raise CheckError(f"missing {f}")

    if args.corrupt:
        copy = build / f"{PARTITION}_{args.corrupt}.v"
        original = netlist if level == PARTITION else partition_netlist
        change = corrupt(original, read_chains(partition_report if level == TOP else report)[1], args.corrupt, copy)
        print(f"checking a corrupted copy {copy}: {change}")
        if level == PARTITION:
            netlist = copy
            netlists = [copy]
        else:
            partition_netlist = copy
            netlists = [netlist, copy]

    ports, instances = module_ports(netlist, level)
    own_chains = read_chains(report)
    if check_stitch_log(report, own_chains) is None:
        print(f"no stitching log beside {report}, lengths are taken from the report alone")
    for chain in own_chains:
        for flop in chain:
            if flop not in instances:
                raise CheckError(f"{flop} of the chain report is not in {netlist}")
    if level == PARTITION:
        chains = [[[flop] for flop in chain] for chain in own_chains]
        groups = [("clk", list(range(len(chains))))]
    else:
        partition_chains = read_chains(partition_report)
        check_stitch_log(partition_report, partition_chains)
        _, partition_instances = module_ports(partition_netlist, PARTITION)
        for chain in partition_chains:
            for flop in chain:
                if flop not in partition_instances:
                    raise CheckError(f"{flop} of the partition chain report is not in {partition_netlist}")
        for name in PARTITIONS:
            if name not in instances:
                raise CheckError(f"{netlist} has no instance {name}")
        if len(own_chains) != len(partition_chains) + 1:
            raise CheckError(f"the top has {len(own_chains)} chains, the partition {len(partition_chains)}")
        chains = []
        for c, chain in enumerate(own_chains[:-1]):
            through = [[p, flop] for p in PARTITIONS for flop in partition_chains[c]]
            chains.append(through + [[flop] for flop in chain])
        chains.append([[flop] for flop in own_chains[-1]])
        groups = [("clk", list(range(len(chains) - 1))), ("ring_clk", [len(chains) - 1])]
    if "scan_in" not in ports or "scan_out" not in ports:
        raise CheckError(f"{level} has no scan_in or scan_out port")
    width = int(re.match(r"\[(\d+):", ports["scan_in"][1] or "[0:").group(1)) + 1
    if width != len(chains):
        raise CheckError(f"{level} has {width} scan inputs and {len(chains)} chains in the report")

    # patterns
    generator = random.Random(args.seed)
    codes = max(len(chain) for chain in chains).bit_length()
    loads = [load_patterns(len(chain), codes, generator) for chain in chains]
    unloads = [[generator.randint(0, 1) for _ in range(len(chain) + TAIL_BITS)] for chain in chains]

    # bench and build
    bench = build / "scan_shift_bench.sv"
    write_bench(bench, level, ports, groups, chains, loads, unloads)
    models = write_cell_models(ROOT / "build/own/cells")
    sources = [str(p) for p in models + sram_models(netlists) + netlists + [bench]]
    objects = build / "obj"
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_bench",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "-DFUNCTIONAL",
         "-O1", "--Mdir", str(objects), "-o", "scan_shift_bench"] + sources, build / "build.log")
    run([str(objects / "scan_shift_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        build / "run.log")

    # verdict
    output = (build / "run.log").read_text()
    if "SCAN DONE" not in output:
        raise CheckError(f"the shift bench did not finish, see {build / 'run.log'}")
    flops = {(int(c), int(p)): v for c, p, v in re.findall(r"^FLOPS (\d+) (\d+) ([01]+)$", output, re.M)}
    outs = {int(c): v for c, v in re.findall(r"^OUT (\d+) ([01]+)$", output, re.M)}
    failures = []
    lengths = []
    for c, chain in enumerate(chains):
        reported = len(chain)
        wrong = set()
        for p, pattern in enumerate(loads[c]):
            state = [int(b) for b in reversed(flops[(c, p)])]
            wrong.update(i for i in range(reported) if state[i] != pattern[reported - 1 - i])
        out = [int(b) for b in reversed(outs[c])]
        expected_out = loads[c][-1] + unloads[c][:len(out) - reported]
        length = measured_length(out, unloads[c])
        mismatches = sum(1 for a, b in zip(out, expected_out) if a != b)
        lengths.append(f"{length if length else '?'}/{reported}")
        print(f"chain {c}: {reported} flops in the report, measured length {length}, "
              f"{mismatches} of {len(out)} shifted-out bits wrong, "
              f"{len(wrong)} flops out of place after {len(loads[c])} loads")
        if wrong:
            first = min(wrong)
            print(f"  first flop out of place: position {first}, {'/'.join(chain[first])}")
        if length != reported or mismatches or wrong:
            failures.append(c)
    where = f" ({netlist}{', from ' + source if source else ''}{' with ' + str(partition_netlist) if level == TOP else ''})"
    if failures:
        print(f"SCAN SHIFT FAIL {level}{where}: chains {', '.join(map(str, failures))} broken; measured/report lengths {' '.join(lengths)}")
        return 1
    print(f"SCAN SHIFT PASS {level}{where}: {len(chains)} chains, lengths {' '.join(lengths)} match the report, every flop and shifted-out bit exact")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(error)
        print(f"SCAN SHIFT FAIL: {str(error).splitlines()[0]}")
        sys.exit(1)
