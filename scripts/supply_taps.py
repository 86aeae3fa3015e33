#!/usr/bin/env python3
"""usage: supply_taps.py TAPS_TXT TOML [--check]"""
import re
import sys
from pathlib import Path


def read_taps(path):
    taps = {"VDD": [], "VSS": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or fields[0] not in taps:
            sys.exit(f"{path}:{number}: cannot read tap line: {line!r}")
        name, layer, x, y = fields
        taps[name].append((layer, float(x), float(y)))
    for name, points in taps.items():
        if len(points) != 6:
            sys.exit(f"{path}: {len(points)} taps of {name}, planned 6")
    return taps


def sources_line(name, points):
    items = [f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points]
    return f"sources.{name} = [{', '.join(items[:3])},\n  {', '.join(items[3:])}]"


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--check"):
        sys.exit(__doc__.strip())
    taps = read_taps(sys.argv[1])
    toml_path = Path(sys.argv[2])
    text = toml_path.read_text()
    updated = text
    for name, points in taps.items():
        pattern = re.compile(rf"^sources\.{name}\s*=\s*\[.*?\]\]", re.S | re.M)
        if len(pattern.findall(updated)) != 1:
            sys.exit(f"{toml_path}: expected one sources.{name} list")
        updated = pattern.sub(lambda match: sources_line(name, points), updated)
    if len(sys.argv) == 4:
        if updated != text:
            sys.exit(f"FAIL {toml_path} does not feed the grid at the taps of {sys.argv[1]}")
        print(f"pass {toml_path} feeds the grid at the 12 taps of the floorplan")
        return
    toml_path.write_text(updated)
    print(f"{toml_path}: 12 taps written from {sys.argv[1]}")


if __name__ == "__main__":
    main()
