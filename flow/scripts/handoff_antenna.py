#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

import odb

POWER = ("POWER", "GROUND")
ANTENNA_WORDS = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                 "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXCUTCAR", "ANTENNAMAXSIDEAREACAR",
                 "ANTENNAPARTIALMETALSIDEAREA")


def fail(message):
    # OpenROAD's Python prints a traceback for SystemExit, so the exit is direct.
    print(f"error: {message}")
    sys.stdout.flush()
    os._exit(1)


def read_antenna(paths):
    # A pin's gate and diffusion area are the largest of its per-layer values,
    # since each layer's figure counts what that layer and those below it reach.
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pins.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0, "listed": False,
                                                   "metal": defaultdict(float), "cut": defaultdict(float)})
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
                    entry = pins[(macro, pin)]
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    entry[kind] = max(entry[kind], float(words[1]))
                    entry["listed"] = True
                elif words[0] in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA") and macro and pin and len(words) > 3:
                    kind = "metal" if words[0] == "ANTENNAPARTIALMETALAREA" else "cut"
                    pins[(macro, pin)][kind][words[3]] += float(words[1])
    return pins


def area(rects):
    # union area of rectangles, by vertical slabs
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in via.getBoxes() if box.getTechLayer() is not None]


def wire_shapes(net):
    shapes = defaultdict(list)
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for layer, rect in via_boxes(via, x, y):
                    shapes[layer].append(rect)
            else:
                shapes[shape.getTechLayer().getName()].append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def pin_shapes(iterm):
    shapes = defaultdict(list)
    for layer, rect in iterm.getGeometries():
        shapes[layer.getName()].append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return shapes


def pin_antenna(bterm, kit, tech, micron):
    # Every layer of the net inside the level counts, with the cells' own pin
    # metal. A macro reached on the net adds its LEF's partial areas instead of
    # its pin shape, since its inner metal is not in this database.
    net = bterm.getNet()
    if net is None:
        fail(f"pin {bterm.getName()} has no net")
    gate = diff = 0.0
    reached = []
    shapes = wire_shapes(net)
    inner = {"metal": defaultdict(float), "cut": defaultdict(float)}
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in POWER:
            continue
        master = iterm.getInst().getMaster().getName()
        entry = kit.get((master, mterm.getName()))
        if entry is None:
            fail(f"no LEF pin {master}/{mterm.getName()} for {iterm.getInst().getName()} on net {net.getName()}")
        if not entry["listed"]:
            fail(f"{master}/{mterm.getName()} on net {net.getName()} has no antenna value in its LEF")
        gate += entry["gate"]
        diff += entry["diff"]
        reached.append(f"{iterm.getInst().getName()}/{mterm.getName()}")
        if iterm.getInst().getMaster().isBlock() and (entry["metal"] or entry["cut"]):
            for kind in ("metal", "cut"):
                for layer, value in entry[kind].items():
                    inner[kind][layer] += value
        else:
            for layer, rects in pin_shapes(iterm).items():
                shapes[layer] += rects

    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"pin {bterm.getName()} has no shape")
    layer = boxes[0].getTechLayer().getName()
    for box in boxes:
        shapes[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    metal = []
    cut = []
    for tech_layer in tech.getLayers():
        name = tech_layer.getName()
        kind = {"ROUTING": "metal", "CUT": "cut"}.get(tech_layer.getType())
        if kind is None or (not shapes.get(name) and name not in inner[kind]):
            continue
        value = area(shapes.get(name, [])) / micron / micron + inner[kind].get(name, 0.0)
        (metal if kind == "metal" else cut).append((name, value))
    return {"layer": layer, "gate": gate, "diff": diff, "metal": metal, "cut": cut, "reached": reached}


def antenna_lines(figures):
    layer = figures["layer"]
    lines = [f"    ANTENNAPARTIALMETALAREA {value:.4f} LAYER {name} ;" for name, value in figures["metal"]]
    lines += [f"    ANTENNAPARTIALCUTAREA {value:.4f} LAYER {name} ;" for name, value in figures["cut"]]
    if figures["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {figures['diff']:.4f} LAYER {layer} ;")
    if figures["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {figures['gate']:.4f} LAYER {layer} ;")
    return lines


def level_figures(odb_path, lefs):
    kit = read_antenna(lefs)
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    figures = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in POWER:
            continue
        figures[bterm.getName()] = pin_antenna(bterm, kit, db.getTech(), micron)
    empty = [name for name, entry in figures.items() if entry["gate"] <= 0 and entry["diff"] <= 0]
    if empty:
        fail(f"{len(empty)} signal pins reach neither a gate nor a diffusion: {' '.join(sorted(empty)[:10])}")
    return db, block, figures


def lef_antenna_lines(path):
    # antenna lines of each pin of a LEF, as written
    pins = {}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if line.startswith("  PIN "):
                pin = words[1]
                pins[pin] = []
            elif pin and line.startswith(f"  END {pin}"):
                pin = None
            elif pin and words and words[0] in ANTENNA_WORDS:
                pins[pin].append(line.rstrip("\n"))
    return pins


def with_antenna(lines, antenna):
    # Each signal pin's antenna lines go after its USE line, in place of any
    # that the abstract had.
    output = []
    pin = None
    written = set()
    for line in lines:
        words = line.split()
        if line.startswith("  PIN "):
            pin = words[1]
        elif pin and line.startswith(f"  END {pin}"):
            pin = None
        if pin and words and words[0] in ANTENNA_WORDS:
            continue
        output.append(line)
        if pin in antenna and words == ["USE", "SIGNAL", ";"]:
            output += antenna[pin]
            written.add(pin)
    missing = set(antenna) - written
    if missing:
        fail(f"{len(missing)} signal pins not in the abstract: {' '.join(sorted(missing)[:10])}")
    return output


def write_report(path, figures):
    with open(path, "w") as report:
        for name in sorted(figures):
            entry = figures[name]
            layers = " ".join(f"{layer} {value:.4f}" for layer, value in entry["metal"] + entry["cut"])
            report.write(f"{name} {entry['layer']} gate {entry['gate']:.4f} diff {entry['diff']:.4f} "
                         f"{layers} reaches {' '.join(entry['reached'])}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="LEF files with the antenna values of the cells and macros")
    parser.add_argument("--report", help="antenna figures of every pin, one line each")
    args = parser.parse_args()

    db, block, figures = level_figures(args.odb, args.lef)
    with open(args.abstract) as abstract:
        lines = abstract.read().splitlines()
    output = with_antenna(lines, {name: antenna_lines(entry) for name, entry in figures.items()})
    with open(args.out, "w") as lef:
        lef.write("\n".join(output) + "\n")
    if args.report:
        write_report(args.report, figures)

    inputs = [entry for entry in figures.values() if entry["gate"] > 0]
    layers = max((len(entry["metal"]) for entry in inputs), default=0)
    print(f"{block.getName()}: {len(figures)} signal pins, {len(inputs)} with gate area, "
          f"{sum(1 for entry in figures.values() if entry['diff'] > 0)} with diffusion area, "
          f"up to {layers} metal layers a pin")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
