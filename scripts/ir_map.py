"""Static IR-drop map of a level from the sign-off's ir/NET.voltage.csv files.

usage: python3 scripts/ir_map.py SIGNOFF_IR_DIR OUTPUT.png [--scale MV] [--width PIXELS]

The drop counts from the typical corner's 1.2 V on VDD and from 0 V on VSS. A
macro or partition is one point at its supply pins' centre. Give maps that are
to be compared the same --scale, since it defaults to the worst drop shown.
"""
import argparse
import csv
import struct
import zlib

import numpy

# 5 by 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    " ": ["00000"] * 7,
}


def read_rail(path):
    points = []
    names = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            names.append(row["Instance"])
    if not points:
        raise SystemExit(f"FAIL ir map: {path} has no points")
    return numpy.array(points), names


def colour(value):
    stops = numpy.array([[0, 0, 80], [0, 90, 255], [0, 200, 120], [250, 230, 0], [230, 0, 0]], dtype=float)
    position = numpy.clip(value, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def draw_text(image, text, row, column, size=2, ink=(0, 0, 0)):
    for glyph in text:
        bits = numpy.array([[int(bit) for bit in line] for line in GLYPHS[glyph]], dtype=bool)
        bits = numpy.kron(bits, numpy.ones((size, size), dtype=bool))
        height, width = bits.shape
        area = image[row:row + height, column:column + width]
        area[bits[:area.shape[0], :area.shape[1]]] = ink
        column += width + size


def mark(image, row, column):
    height, width, _ = image.shape
    rows, columns = numpy.ogrid[:height, :width]
    distance = numpy.hypot(rows - row, columns - column)
    image[(distance >= 6) & (distance < 9)] = (255, 255, 255)
    image[(distance >= 9) & (distance < 10)] = (0, 0, 0)
    image[distance < 2.5] = (0, 0, 0)


def colour_bar(height, scale_mv):
    bar_width, label_width = 22, 70
    panel = numpy.full((height, bar_width + label_width, 3), 255, dtype=numpy.uint8)
    top, bottom = 12, height - 12
    levels = numpy.linspace(1.0, 0.0, bottom - top)
    panel[top:bottom, 4:bar_width] = colour(levels)[:, None, :]
    step = next(step for step in (0.5, 1, 2, 5, 10, 20) if scale_mv / step <= 8)
    for tick in numpy.arange(0.0, scale_mv + 1e-9, step):
        row = int(round(bottom - 1 - tick / scale_mv * (bottom - top - 1)))
        panel[row, bar_width:bar_width + 5] = (0, 0, 0)
        label = f"{tick:g}"
        draw_text(panel, label, max(0, row - 7), bar_width + 8)
    draw_text(panel, "mV", min(height - 14, bottom + 0), bar_width + 40)
    return panel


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
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("folder")
    parser.add_argument("output")
    parser.add_argument("--scale", type=float, help="top of the colour scale in mV")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()
    width = arguments.width

    rails = {name: read_rail(f"{arguments.folder}/{name}.voltage.csv") for name in ("VDD", "VSS")}
    supply = 1.2
    drops = {
        "VDD": supply - rails["VDD"][0][:, 2],
        "VSS": rails["VSS"][0][:, 2],
    }
    x_max = max(points[:, 0].max() for points, _ in rails.values())
    y_max = max(points[:, 1].max() for points, _ in rails.values())
    height = max(8, int(round(width * y_max / x_max)))
    scale = arguments.scale / 1000.0 if arguments.scale is not None else max(drop.max() for drop in drops.values())
    if scale <= 0:
        raise SystemExit("FAIL ir map: the scale must be above 0 mV")

    panels = []
    for name, (points, names) in rails.items():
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

        worst = int(numpy.argmax(drops[name]))
        mark(image, rows[worst], columns[worst])
        draw_text(image, name, 6, 6, size=3, ink=(255, 255, 255))
        panels.append(image)
        panels.append(numpy.full((6, width, 3), 255, dtype=numpy.uint8))
        print(f"{name}: worst drop {drops[name].max() * 1000:.2f} mV ({drops[name].max() / supply * 100:.2f}%), "
              f"mean {drops[name].mean() * 1000:.2f} mV, {len(points)} points, worst at "
              f"({points[worst, 0]:.1f}, {points[worst, 1]:.1f}) um on {names[worst]}")

    maps = numpy.concatenate(panels[:-1])
    picture = numpy.concatenate([maps, colour_bar(maps.shape[0], scale * 1000)], axis=1)
    write_png(arguments.output, picture)
    print(f"scale: 0 to {scale * 1000:.2f} mV, written to {arguments.output}")


if __name__ == "__main__":
    main()
