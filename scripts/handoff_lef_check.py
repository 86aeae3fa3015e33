#!/usr/bin/env python3
"""Reads a hand-off LEF back with OpenROAD's LEF reader and judges its pins:
every signal pin must carry a gate or a diffusion area, and every supply pin
must have shapes. Lists the supply pin shapes.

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

    failures = []
    for master in library.getMasters():
        name = master.getName()
        signals = with_values = 0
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
        print(f"{name}: {with_values} of {signals} signal pins with antenna values")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"HANDOFF LEF FAIL: {len(failures)} pins")
        finish(1)
    print("HANDOFF LEF PASS")


if __name__ == "__main__":
    main()
