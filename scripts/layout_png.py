"""Draws a placed or routed database as a small PNG: macros, standard cells, pins.

Run with openroad -python scripts/layout_png.py DB OUT.png [WIDTH] [CONGESTION.rpt]. With a
global-route congestion report, each overflowing gcell is marked in red.
"""

import re
import struct
import sys
import zlib

import numpy as np
import odb


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


db_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 700
congestion = sys.argv[4] if len(sys.argv) > 4 else None

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
image = np.full((height, width, 3), 255, dtype=np.uint8)


def box(rect, colour, fill=True):
    x0 = int((rect.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 2, int((rect.xMax() - die.xMin()) * scale))
    y0 = height - max(2, int((rect.yMax() - die.yMin()) * scale))
    y1 = height - int((rect.yMin() - die.yMin()) * scale)
    if fill:
        image[y0:y1, x0:x1] = colour
    else:
        image[y0:y1, [x0, x1 - 1]] = colour
        image[[y0, y1 - 1], x0:x1] = colour


# core outline
box(block.getCoreArea(), (200, 200, 200), fill=False)

# standard cells, by density
density = np.zeros((height, width))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    bbox = inst.getBBox()
    x = min(width - 1, int(((bbox.xMin() + bbox.xMax()) / 2 - die.xMin()) * scale))
    y = min(height - 1, height - 1 - int(((bbox.yMin() + bbox.yMax()) / 2 - die.yMin()) * scale))
    density[y, x] += master.getWidth() * master.getHeight()
pixel_area = (1.0 / scale) ** 2
fraction = np.clip(density / pixel_area, 0.0, 1.0)
cells = fraction > 0
image[cells] = (255 - (fraction[cells, None] * np.array([200, 120, 40]))).astype(np.uint8)

# macros
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box(inst.getBBox(), (90, 110, 160))
        box(inst.getBBox(), (20, 30, 60), fill=False)

# pins
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            box(shape, (200, 30, 30))

# overflowing gcells
if congestion:
    unit = block.getDbUnitsPerMicron()
    marked = 0
    for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(congestion).read()):
        column = min(width - 1, int((float(x0) + float(x1)) / 2 * unit * scale))
        row = min(height - 1, height - 1 - int((float(y0) + float(y1)) / 2 * unit * scale))
        image[row, column] = (220, 20, 20)
        marked += 1
    if not marked:
        sys.exit(f"layout_png: no gcell boxes in {congestion}")

write_png(png_path, image)
print(f"{png_path}: {width} x {height}")
