#!/usr/bin/env python3
"""Antenna ratios of a GDS with the kit's antenna rules, counting a diode only
from the layer that joins it.

The kit's antenna deck credits a protection diode to a gate on every layer once
any layer joins them, so a net that a higher metal joins to its driver's
diffusion passes on the lower layers, where the charge builds up before that
metal exists. This check writes a copy of the kit's deck at run time, in the
build folder, in which the diode counts on a layer only if it is joined to the
gate at or below that layer, and fails on a cumulative ratio over the rule of
200 or on any marker that it cannot read.

The flow's antenna repair holds every net ANTENNA_MARGIN percent under the
rule, since OpenROAD counts none of a macro pin's own metal and reads about one
unit less than this deck, so no allowance over the rule is given here.
"""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
DECKS = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
RULE = 200.0
TIME_LIMIT_S = 3600

# the cumulative ratio that each metal rule of the deck judges
METAL_RATIO = {"Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
               "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
               "Ant.b_TopMetal2": "sum_m1_tm2"}

# (pattern, replacement): each must match exactly once in the kit's deck
EDITS = [
    # no layer-blind diode flag: every net is judged against the no-diode rule
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # the diode joins each layer's evaluation ...
    (r"\{ var =>", '{ "d" => diode, var =>'),
    # ... and clears that layer's ratio only once it is joined at that layer
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(build):
    text = (DECKS / "antenna.drc").read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda m: replacement, text)
        if count != 1:
            raise RuntimeError(f"the kit's antenna deck has {count} matches of {pattern}, expected 1")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{DECKS}'", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"the kit's antenna deck sets script_dir {count} times, expected 1")
    deck = build / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def markers(report):
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise RuntimeError(f"{report} has no items section")
    found = []
    for item in items:
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:"):
                polygon = text.split(":", 1)[1].strip()
            else:
                raise RuntimeError(f"unread value in {report}: {text}")
        key = METAL_RATIO.get(category)
        if key is None:
            # via, gate poly, contact and diode rules: no allowance, any marker fails
            found.append((category, cell, polygon, None))
            continue
        if key not in values:
            raise RuntimeError(f"{category} marker in {report} has no value {key}")
        found.append((category, cell, polygon, values[key]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", nargs="?", choices=["dpe_channel", "elkins_dpe"])
    parser.add_argument("--gds", help="GDS to read (default: build/LEVEL/final.gds)")
    parser.add_argument("--top", help="top cell (default: the level)")
    parser.add_argument("--build", default=None, help="folder for the deck and report")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report", help="judge this KLayout report of the strict deck instead of running it")
    args = parser.parse_args()
    if not args.level and not (args.top and (args.gds or args.report)):
        parser.error("give a level, or --top with --gds or --report")
    gds = Path(args.gds) if args.gds else ROOT / f"build/{args.level}/final.gds"
    top = args.top or args.level
    build = Path(args.build) if args.build else ROOT / f"build/own/antenna/{top}"
    elapsed = 0.0
    if args.report:
        report = Path(args.report)
        if not report.is_file():
            print(f"ANTENNA STRICT FAIL: no report {report}")
            return 1
    else:
        build.mkdir(parents=True, exist_ok=True)
        report = (build / f"{top}.lyrdb").resolve()
        log = build / f"{top}.log"
        if not gds.is_file():
            print(f"ANTENNA STRICT FAIL: no GDS {gds}")
            return 1
        report.unlink(missing_ok=True)

        deck = strict_deck(build)
        start = time.time()
        with open(log, "w") as output:
            try:
                run = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}",
                                      "-rd", f"topcell={top}", "-rd", f"report={report}",
                                      "-rd", f"threads={args.threads}"],
                                     stdout=output, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
            except subprocess.TimeoutExpired:
                print(f"ANTENNA STRICT FAIL: KLayout ran past {TIME_LIMIT_S} s (log {log})")
                return 1
        elapsed = time.time() - start
        if run.returncode != 0 or not report.is_file():
            print(f"ANTENNA STRICT FAIL: KLayout exit {run.returncode}, report {'found' if report.is_file() else 'missing'} (log {log})")
            return 1
        if "Executing rule Ant.i" not in log.read_text():
            print(f"ANTENNA STRICT FAIL: the deck did not reach its last rule (log {log})")
            return 1

    failed = 0
    try:
        found = markers(report)
    except (RuntimeError, ET.ParseError) as error:
        print(f"ANTENNA STRICT FAIL: {error}")
        return 1
    for category, cell, polygon, ratio in found:
        over = ratio is None or ratio > RULE
        failed += over
        shown = "no ratio" if ratio is None else f"ratio {ratio:.2f}"
        print(f"{'FAIL' if over else 'at the rule'}: {category} in {cell} at {polygon}, {shown}")
    nets = {(cell, polygon) for _, cell, polygon, _ in found}
    print(f"{top}: {len(found)} markers on {len(nets)} gate shapes, rule {RULE:.0f}, "
          f"{elapsed:.0f} s on {args.threads} threads")
    if failed:
        print(f"ANTENNA STRICT FAIL: {failed} markers over the rule or without a ratio")
        return 1
    print("ANTENNA STRICT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
