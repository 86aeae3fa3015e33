# global-route demand map: openroad -python scripts/congestion_map.py ODB PNG [SCALE_UM]
# Each gcell takes the highest ratio, over Metal2 to Metal5, of the nets whose
# guides cross its east or north edge to the tracks that the router's layer
# adjustments leave there. Blockages are not counted, so the ratio is a lower
# bound over macros and straps.
import struct
import sys
import zlib

import odb

database_path, png_path = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 7.2

adjustment = {"Metal2": 0.65, "Metal3": 0.5, "Metal4": 0.15, "Metal5": 0.15}
pitch = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
horizontal = {"Metal3", "Metal5"}

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
step = int(round(scale * dbu))
columns = (die.xMax() - die.xMin() + step - 1) // step
rows = (die.yMax() - die.yMin() + step - 1) // step

# Demand is counted on the edges between gcells, as the router counts it: a
# horizontal layer's guide uses the edges between the columns that it spans.
demand = {layer: [[0] * columns for _ in range(rows)] for layer in adjustment}
guided = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    guides = net.getGuides()
    if not guides:
        continue
    guided += 1
    edges = {layer: set() for layer in adjustment}
    for guide in guides:
        layer = guide.getLayer().getName()
        if layer not in edges:
            continue
        box = guide.getBox()
        row0 = (box.yMin() - die.yMin()) // step
        row1 = min(rows - 1, (box.yMax() - 1 - die.yMin()) // step)
        column0 = (box.xMin() - die.xMin()) // step
        column1 = min(columns - 1, (box.xMax() - 1 - die.xMin()) // step)
        if layer in horizontal:
            for row in range(row0, row1 + 1):
                for column in range(column0, column1):
                    edges[layer].add((row, column))
        else:
            for column in range(column0, column1 + 1):
                for row in range(row0, row1):
                    edges[layer].add((row, column))
    for layer, used in edges.items():
        for row, column in used:
            demand[layer][row][column] += 1
if not guided:
    sys.exit(f"no net of {database_path} has global-route guides")

capacity = {layer: scale / pitch[layer] * (1.0 - adjustment[layer]) for layer in adjustment}
ratio = [[max(demand[layer][row][column] / capacity[layer] for layer in adjustment) for column in range(columns)]
         for row in range(rows)]

# outlines of the macros and partitions
outline = set()
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x0, x1 = (box.xMin() - die.xMin()) // step, (box.xMax() - 1 - die.xMin()) // step
    y0, y1 = (box.yMin() - die.yMin()) // step, (box.yMax() - 1 - die.yMin()) // step
    for column in range(x0, x1 + 1):
        outline.add((y0, column))
        outline.add((y1, column))
    for row in range(y0, y1 + 1):
        outline.add((row, x0))
        outline.add((row, x1))


def colour(value):
    if value > 1.0:
        return (0, 0, 0)
    if value < 0.5:
        level = int(255 * (1.0 - value))
        return (level, level, 255)
    level = int(255 * (1.0 - value) * 2)
    return (255, level, level)


lines = []
for row in reversed(range(rows)):
    line = bytearray([0])
    for column in range(columns):
        line.extend((96, 96, 96) if (row, column) in outline else colour(ratio[row][column]))
    lines.append(bytes(line))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    output.write(chunk(b"IEND", b""))

over = sum(1 for row in ratio for value in row if value > 1.0)
worst = max(max(row) for row in ratio)
print(f"{guided} nets with guides, {columns} x {rows} cells of {scale} um, highest demand ratio {worst:.2f}, "
      f"{over} cells over 1.0")
