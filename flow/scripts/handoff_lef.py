#!/usr/bin/env python3
"""Hand-off LEF of a level: the abstract of write_abstract_lef, with the antenna
figures of every signal pin taken from the final database, and with supply pins
reduced to the shapes that the integrator connects to.

Run with OpenROAD's Python (openroad -python).
"""
import argparse
import os
import sys
from collections import defaultdict

import odb

POWER = ("POWER", "GROUND")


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
                    pins.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0, "listed": False})
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
                    entry = pins[(macro, pin)]
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    entry[kind] = max(entry[kind], float(words[1]))
                    entry["listed"] = True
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


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def island(seeds, shapes):
    # shapes on one layer joined to the seeds on that layer alone
    joined = list(seeds)
    rest = list(shapes)
    frontier = list(seeds)
    while frontier:
        current = frontier.pop()
        keep = []
        for shape in rest:
            if touches(current, shape):
                joined.append(shape)
                frontier.append(shape)
            else:
                keep.append(shape)
        rest = keep
    return joined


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


def pin_antenna(bterm, kit, micron):
    net = bterm.getNet()
    if net is None:
        fail(f"pin {bterm.getName()} has no net")
    gate = diff = 0.0
    reached = []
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

    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"pin {bterm.getName()} has no shape")
    layer = boxes[0].getTechLayer().getName()
    seeds = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes if box.getTechLayer().getName() == layer]
    metal = area(island(seeds, wire_shapes(net)[layer])) / micron / micron
    return {"layer": layer, "gate": gate, "diff": diff, "metal": metal, "reached": reached}


def antenna_lines(figures):
    layer = figures["layer"]
    lines = [f"    ANTENNAPARTIALMETALAREA {figures['metal']:.4f} LAYER {layer} ;"]
    if figures["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {figures['diff']:.4f} LAYER {layer} ;")
    if figures["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {figures['gate']:.4f} LAYER {layer} ;")
    return lines


def taps_on_straps(block, path, micron):
    # Each tap is a square of its strap's width, centred on the tap point.
    pins = defaultdict(list)
    with open(path) as taps:
        for line in taps:
            if not line.strip():
                continue
            name, layer, x, y = line.split()
            x = round(float(x) * micron)
            y = round(float(y) * micron)
            strap = None
            for swire in block.findNet(name).getSWires():
                for box in swire.getWires():
                    if (not box.isVia() and box.getTechLayer().getName() == layer
                            and box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()):
                        strap = box
            if strap is None:
                fail(f"tap {name} at {line.split()[2:]} is off every {layer} strap of its net")
            if strap.getDX() >= strap.getDY():
                half = strap.getDY() // 2
                rect = (x - half, strap.yMin(), x + half, strap.yMax())
            else:
                half = strap.getDX() // 2
                rect = (strap.xMin(), y - half, strap.xMax(), y + half)
            pins[name].append((layer, rect))
    return pins


def block_pins(block):
    pins = defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in POWER:
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    pins[bterm.getName()].append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return pins


def layer_shapes(block, layer):
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    shapes += [rect for name, rect in via_boxes(via, x, y) if name == layer]
                elif box.getTechLayer().getName() == layer:
                    shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if net.getSigType() not in POWER:
            shapes += wire_shapes(net)[layer]
    for inst in block.getInsts():
        transform = inst.getTransform()
        master = inst.getMaster()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes += list(mpin.getGeometry())
        for box in boxes:
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                transform.apply(rect)
                shapes.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return shapes


def subtract(rect, cut):
    if not (rect[0] < cut[2] and cut[0] < rect[2] and rect[1] < cut[3] and cut[1] < rect[3]):
        return [rect]
    pieces = []
    if rect[1] < cut[1]:
        pieces.append((rect[0], rect[1], rect[2], cut[1]))
    if cut[3] < rect[3]:
        pieces.append((rect[0], cut[3], rect[2], rect[3]))
    low, high = max(rect[1], cut[1]), min(rect[3], cut[3])
    if rect[0] < cut[0]:
        pieces.append((rect[0], low, cut[0], high))
    if cut[2] < rect[2]:
        pieces.append((cut[2], low, rect[2], high))
    return pieces


def outside_pins(shapes, pins):
    pieces = shapes
    for cut in pins:
        pieces = [piece for rect in pieces for piece in subtract(rect, cut)]
    kept = []
    for rect in sorted(set(pieces), key=lambda r: (r[2] - r[0]) * (r[3] - r[1]), reverse=True):
        if not any(k[0] <= rect[0] and k[1] <= rect[1] and k[2] >= rect[2] and k[3] >= rect[3] for k in kept):
            kept.append(rect)
    return sorted(kept, key=lambda r: (r[1], r[0]))


def microns(rect, micron):
    return " ".join(f"{value / micron:g}" for value in rect)


def supply_block(name, use, shapes, micron):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    layer = None
    for shape_layer, rect in shapes:
        if shape_layer != layer:
            layer = shape_layer
            lines.append(f"      LAYER {layer} ;")
        lines.append(f"        RECT  {microns(rect, micron)} ;")
    lines += ["    END", f"  END {name}"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="LEF files with the antenna values of the cells and macros")
    parser.add_argument("--taps", help="supply taps (net, layer, x, y in um) that replace the grid as supply pins")
    parser.add_argument("--report", help="antenna figures of every pin, one line each")
    args = parser.parse_args()

    kit = read_antenna(args.lef)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    figures = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in POWER:
            continue
        figures[bterm.getName()] = pin_antenna(bterm, kit, micron)
    empty = [name for name, entry in figures.items() if entry["gate"] <= 0 and entry["diff"] <= 0]
    if empty:
        fail(f"{len(empty)} signal pins reach neither a gate nor a diffusion: {' '.join(sorted(empty)[:10])}")

    # supply pins
    supplies = taps_on_straps(block, args.taps, micron) if args.taps else block_pins(block)
    for name in ("VDD", "VSS"):
        if not supplies.get(name):
            fail(f"no supply pin shape for {name}")
    supply_layers = {layer for shapes in supplies.values() for layer, rect in shapes}
    if len(supply_layers) != 1:
        fail(f"supply pins on {len(supply_layers)} layers, expected one")
    supply_layer = supply_layers.pop()
    pin_rects = [rect for shapes in supplies.values() for layer, rect in shapes]
    obstruction = outside_pins(layer_shapes(block, supply_layer), pin_rects)

    with open(args.abstract) as abstract:
        lines = abstract.read().splitlines()

    # Drop the abstract's supply pins, add the antenna lines after each signal
    # pin's USE line, and give the supply layer its real shapes in OBS, since
    # a cover over that layer would also cover the supply pins.
    output = []
    pin = None
    skip = False
    in_obs = False
    obs_layer = None
    written = set()
    for line in lines:
        words = line.split()
        if line.startswith("  PIN "):
            pin = words[1]
            skip = pin in ("VDD", "VSS")
            if skip:
                uses = "POWER" if pin == "VDD" else "GROUND"
                output += supply_block(pin, uses, supplies[pin], micron)
                written.add(pin)
        if skip:
            if line.startswith(f"  END {pin}"):
                skip = False
            continue
        if line.startswith("  OBS"):
            in_obs = True
            obs_seen = False
        elif in_obs and line.startswith("  END"):
            if not obs_seen and obstruction:
                output.append(f"    LAYER {supply_layer} ;")
                output += [f"     RECT  {microns(rect, micron)} ;" for rect in obstruction]
            in_obs = False
        if in_obs and words[:1] == ["LAYER"]:
            obs_layer = words[1]
            if obs_layer == supply_layer:
                obs_seen = True
                if obstruction:
                    output.append(line)
                    output += [f"     RECT  {microns(rect, micron)} ;" for rect in obstruction]
                continue
        if in_obs and obs_layer == supply_layer and words[:1] == ["RECT"]:
            continue
        output.append(line)
        if pin in figures and words == ["USE", "SIGNAL", ";"]:
            output += antenna_lines(figures[pin])
            written.add(pin)
    missing = set(figures) - written
    if missing:
        fail(f"{len(missing)} signal pins not in the abstract: {' '.join(sorted(missing)[:10])}")
    if written != set(figures) | {"VDD", "VSS"}:
        fail("the abstract lacks a VDD or VSS pin")

    # vias that only the dropped grid used
    used = {words[-2] for words in (line.split() for line in output) if words[:1] == ["VIA"] and len(words) > 3}
    final = []
    skip = False
    for line in output:
        words = line.split()
        if line.startswith("VIA ") and words[1] not in used:
            skip = words[1]
        if not skip:
            final.append(line)
        elif line.startswith(f"END {skip}"):
            skip = False
    with open(args.out, "w") as lef:
        lef.write("\n".join(final) + "\n")

    if args.report:
        with open(args.report, "w") as report:
            for name in sorted(figures):
                entry = figures[name]
                report.write(f"{name} {entry['layer']} gate {entry['gate']:.4f} diff {entry['diff']:.4f} "
                             f"metal {entry['metal']:.4f} {' '.join(entry['reached'])}\n")
    gates = sum(1 for entry in figures.values() if entry["gate"] > 0)
    diffs = sum(1 for entry in figures.values() if entry["diff"] > 0)
    print(f"{block.getName()}: {len(figures)} signal pins, {gates} with gate area, {diffs} with diffusion area")
    for name in ("VDD", "VSS"):
        print(f"{name}: {len(supplies[name])} pin shapes on {supply_layer}")
    print(f"{supply_layer} obstruction: {len(obstruction)} shapes")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
