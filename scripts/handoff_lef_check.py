#!/usr/bin/env python3
"""Reads a hand-off LEF back with OpenROAD's LEF reader and judges its pins:
every signal pin must carry a gate or a diffusion area, with a partial metal
area on every metal layer from Metal1 up to its own layer and a partial cut area
on every via layer between them, and every supply pin must have shapes. Lists
the supply pin shapes.

    openroad -python scripts/handoff_lef_check.py --tech TECH.lef --lef LEVEL.lef
"""
import argparse
import os
import sys

import odb


def finish(status):
    # OpenROAD's Python prints a traceback for SystemExit, so the exit is direct.
    sys.stdout.flush()
    os._exit(status)


def partial_areas(path):
    # OpenROAD's Python has no reader for a pin's partial areas, so they are
    # taken from the text, per macro and pin.
    areas = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
                areas[(macro, pin)] = []
            elif words[:1] == ["END"] and len(words) > 1 and words[1] in (macro, pin):
                pin = None if words[1] == pin else pin
                macro = None if words[1] == macro else macro
            elif pin and words[:1] in (["ANTENNAPARTIALMETALAREA"], ["ANTENNAPARTIALCUTAREA"]):
                kind = "metal" if words[0] == "ANTENNAPARTIALMETALAREA" else "cut"
                layer = words[3] if len(words) > 3 and words[2] == "LAYER" else None
                areas[(macro, pin)].append((kind, layer, float(words[1])))
    return areas


def layer_problems(tech, pin_layer, entries):
    problems = []
    seen = set()
    for kind, layer, value in entries:
        tech_layer = tech.findLayer(layer) if layer else None
        wanted = "ROUTING" if kind == "metal" else "CUT"
        if tech_layer is None or tech_layer.getType() != wanted:
            problems.append(f"partial {kind} area on {layer or 'no layer'}, which is not a {wanted.lower()} layer")
        elif (kind, layer) in seen:
            problems.append(f"partial {kind} area given twice on {layer}")
        elif value <= 0:
            problems.append(f"partial {kind} area {value} on {layer}")
        seen.add((kind, layer))

    # A gate or a diffusion joins metal only through a contact to Metal1, so
    # the net inside the block runs on every layer from Metal1 to the pin.
    below = []
    for tech_layer in tech.getLayers():
        if tech_layer.getType() == "ROUTING" and tech_layer.getRoutingLevel() <= pin_layer.getRoutingLevel():
            below.append(("metal", tech_layer.getName()))
        elif (tech_layer.getType() == "CUT" and tech_layer.getNumber() < pin_layer.getNumber()
              and tech_layer.getNumber() > tech.findRoutingLayer(1).getNumber()):
            below.append(("cut", tech_layer.getName()))
    for kind in ("metal", "cut"):
        missing = [layer for wanted, layer in below if wanted == kind and (kind, layer) not in seen]
        if missing:
            problems.append(f"no partial {kind} area on {' '.join(missing)}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_lef(db, args.tech)
    library = odb.read_lef(db, args.lef)
    if library is None or not library.getMasters():
        print(f"FAIL: no macro read from {args.lef}")
        finish(1)

    tech = db.getTech()
    partials = partial_areas(args.lef)
    failures = []
    for master in library.getMasters():
        name = master.getName()
        signals = with_values = with_layers = 0
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                shapes = [(box.getTechLayer().getName() if not box.isVia() else f"via {box.getTechVia().getName()}",
                           box.xMin(), box.yMin(), box.xMax(), box.yMax())
                          for mpin in mterm.getMPins() for box in mpin.getGeometry()]
                if not shapes:
                    failures.append(f"{name}/{mterm.getName()}: supply pin without a shape")
                for layer, *rect in shapes:
                    corners = " ".join(f"{value / 1000:g}" for value in rect)
                    print(f"supply {name}/{mterm.getName()} {layer} {corners}")
                continue
            signals += 1
            gate = 0.0
            if mterm.hasDefaultAntennaModel():
                gate = max([area for area, layer in mterm.getDefaultAntennaModel().getGateArea()], default=0.0)
            diff = max([area for area, layer in mterm.getDiffArea()], default=0.0)
            if gate > 0 or diff > 0:
                with_values += 1
            else:
                failures.append(f"{name}/{mterm.getName()}: signal pin without gate or diffusion area")
                continue
            pin_layers = [box.getTechLayer() for mpin in mterm.getMPins() for box in mpin.getGeometry()
                          if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING"]
            if not pin_layers:
                failures.append(f"{name}/{mterm.getName()}: signal pin without a metal shape")
                continue
            top = max(pin_layers, key=lambda layer: layer.getRoutingLevel())
            problems = layer_problems(tech, top, partials.get((name, mterm.getName()), []))
            failures += [f"{name}/{mterm.getName()}: {problem}" for problem in problems]
            with_layers += not problems
        print(f"{name}: {with_values} of {signals} signal pins with antenna values, "
              f"{with_layers} with partial areas on every layer down to Metal1")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"HANDOFF LEF FAIL: {len({failure.split(': ')[0] for failure in failures})} pins")
        finish(1)
    print("HANDOFF LEF PASS")


if __name__ == "__main__":
    main()
