"""Congestion map from a global-route congestion report, with the macros drawn in."""

import re
import struct
import sys
import zlib

import odb

database, report, image = sys.argv[1], sys.argv[2], sys.argv[3]
scale = 4  # pixels per um

# Read the die and macro outlines
print(f"congestion_map: reading {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.xMax() / dbu * scale) + 1
height = int(die.yMax() / dbu * scale) + 1
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append([value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])

# Read the congested cells
pattern = re.compile(r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
cells = [[float(value) for value in match] for match in pattern.findall(open(report).read())]
if not cells:
    sys.exit(f"congestion_map: no congested cell in {report}")
worst = max(cell[2] for cell in cells)
print(f"congestion_map: {len(cells)} congested cells, total overflow {sum(cell[2] for cell in cells):.0f}, worst {worst:.0f}")

# Paint the overflow from yellow to red on white
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(box, colour):
    x0, y0, x1, y1 = (int(value * scale) for value in box)
    for y in range(max(y0, 0), min(y1, height)):
        row = pixels[height - 1 - y]
        for x in range(max(x0, 0), min(x1, width)):
            row[x] = colour


for macro in macros:
    fill(macro, (200, 200, 210))
for capacity, usage, overflow, x0, y0, x1, y1 in cells:
    level = min(overflow / worst, 1.0)
    fill((x0, y0, x1, y1), (255, int(220 * (1 - level)), 0))

# Outline the macros
for x0, y0, x1, y1 in macros:
    for x in range(int(x0 * scale), min(int(x1 * scale), width)):
        for y in (int(y0 * scale), min(int(y1 * scale), height - 1)):
            pixels[height - 1 - y][x] = (60, 60, 80)
    for y in range(int(y0 * scale), min(int(y1 * scale), height)):
        for x in (int(x0 * scale), min(int(x1 * scale), width - 1)):
            pixels[height - 1 - y][x] = (60, 60, 80)

# Write the PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print(f"congestion_map: wrote {image} ({width} x {height})")
