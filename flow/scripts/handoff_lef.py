#!/usr/bin/env python3
"""Hand-off LEF of a level: the abstract of write_abstract_lef, with the antenna
figures of every signal pin taken from the final database, and with supply pins
reduced to the shapes that the integrator connects to.

Run with OpenROAD's Python (openroad -python).
"""
import argparse
from collections import defaultdict

import odb

from handoff_antenna import POWER, antenna_lines, fail, level_figures, lef_antenna_lines, via_boxes, wire_shapes, write_report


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


def placed(inst, box):
    # dbTransform.apply does not take a Rect in this OpenROAD's Python.
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    left, bottom = inst.getBBox().xMin(), inst.getBBox().yMin()
    xs = (box.xMin(), box.xMax())
    ys = (box.yMin(), box.yMax())
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        xs = (width - xs[1], width - xs[0])
    if orient in ("MX", "R180"):
        ys = (height - ys[1], height - ys[0])
    if orient not in ("R0", "MX", "MY", "R180"):
        fail(f"{inst.getName()} has orientation {orient}, which the obstruction copy does not handle")
    return (left + xs[0], bottom + ys[0], left + xs[1], bottom + ys[1])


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
        for iterm in inst.getITerms():
            shapes += [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                       for shape_layer, rect in iterm.getGeometries() if shape_layer.getName() == layer]
        for obstruction in inst.getMaster().getObstructions():
            if obstruction.getTechLayer() is not None and obstruction.getTechLayer().getName() == layer:
                shapes.append(placed(inst, obstruction))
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
    parser.add_argument("--antenna", help="LEF of the same database whose antenna lines are copied, such as the abstract that the next level's flow reads")
    args = parser.parse_args()

    db, block, figures = level_figures(args.odb, args.lef)
    micron = block.getDbUnitsPerMicron()
    if args.antenna:
        antenna = lef_antenna_lines(args.antenna)
        missing = sorted(name for name in figures if not antenna.get(name))
        if missing:
            fail(f"{len(missing)} signal pins without antenna lines in {args.antenna}: {' '.join(missing[:10])}")
        differing = sorted(name for name, entry in figures.items()
                           if [line.split() for line in antenna_lines(entry)] != [line.split() for line in antenna[name]])
        if differing:
            fail(f"{len(differing)} signal pins whose antenna lines in {args.antenna} differ from this database's: "
                 f"{' '.join(differing[:10])}")
    else:
        antenna = {name: antenna_lines(entry) for name, entry in figures.items()}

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
            output += antenna[pin]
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
        write_report(args.report, figures)
    gates = sum(1 for entry in figures.values() if entry["gate"] > 0)
    diffs = sum(1 for entry in figures.values() if entry["diff"] > 0)
    print(f"{block.getName()}: {len(figures)} signal pins, {gates} with gate area, {diffs} with diffusion area")
    for name in ("VDD", "VSS"):
        print(f"{name}: {len(supplies[name])} pin shapes on {supply_layer}")
    print(f"{supply_layer} obstruction: {len(obstruction)} shapes")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
