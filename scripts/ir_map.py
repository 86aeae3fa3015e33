"""Static IR-drop map of a level from the sign-off's ir/NET.voltage.csv files.

usage: python3 scripts/ir_map.py SIGNOFF_IR_DIR OUTPUT.png [WIDTH]

The drop counts from the typical corner's 1.2 V on VDD and from 0 V on VSS.

Each rail is drawn as its own panel (VDD above VSS), with the worst drop of
the cells in each pixel, and empty pixels take the worst of their neighbours
up to three pixels away. A macro is one point at its supply pins' centre. The colour runs from dark blue (no drop) through
green and yellow to red at the scale's top, which is the worst drop of
either rail. One line per rail is printed with the worst and mean drop.
"""
import csv
import struct
import sys
import zlib

import numpy


def read_rail(path):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise SystemExit(f"FAIL ir map: {path} has no points")
    return numpy.array(points)


def colour(value):
    stops = numpy.array([[0, 0, 80], [0, 90, 255], [0, 200, 120], [250, 230, 0], [230, 0, 0]], dtype=float)
    position = numpy.clip(value, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    folder, output = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 900
    rails = {name: read_rail(f"{folder}/{name}.voltage.csv") for name in ("VDD", "VSS")}
    supply = 1.2
    drops = {
        "VDD": supply - rails["VDD"][:, 2],
        "VSS": rails["VSS"][:, 2],
    }
    x_max = max(points[:, 0].max() for points in rails.values())
    y_max = max(points[:, 1].max() for points in rails.values())
    height = max(8, int(round(width * y_max / x_max)))
    scale = max(drop.max() for drop in drops.values()) or 1.0
    panels = []
    for name, points in rails.items():
        grid = numpy.full((height, width), -1.0)
        columns = numpy.minimum((points[:, 0] / x_max * width).astype(int), width - 1)
        rows = height - 1 - numpy.minimum((points[:, 1] / y_max * height).astype(int), height - 1)
        numpy.maximum.at(grid, (rows, columns), drops[name])
        for _ in range(3):
            padded = numpy.pad(grid, 1, constant_values=-1.0)
            around = numpy.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
            grid = numpy.where(grid < 0, around, grid)
        image = colour(grid / scale)
        image[grid < 0] = (235, 235, 235)
        panels.append(image)
        panels.append(numpy.full((6, width, 3), 255, dtype=numpy.uint8))
        print(f"{name}: worst drop {drops[name].max() * 1000:.2f} mV ({drops[name].max() / supply * 100:.2f}%), "
              f"mean {drops[name].mean() * 1000:.2f} mV, {len(points)} points")
    write_png(output, numpy.concatenate(panels[:-1]))
    print(f"scale: 0 to {scale * 1000:.2f} mV, written to {output}")


if __name__ == "__main__":
    main()
