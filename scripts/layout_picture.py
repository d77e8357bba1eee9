# Layout picture of a placed or routed level
#
# Usage: openroad -python -exit scripts/layout_picture.py DB PNG [WIDTH [PREFIX]]
# Standard cells are drawn as a density map, macros and hardened tiles as outlined
# blocks, and pins as dots on the die edge. Cells whose names start with PREFIX (eco_cell_
# for the cells of the functional ECO) are marked in green.
import struct
import sys
import zlib

import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1400
mark_prefix = sys.argv[4] if len(sys.argv) > 4 else None

# Read the database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / (die.xMax() - die.xMin())
height = max(1, int((die.yMax() - die.yMin()) * scale))


def to_pixel(x, y):
    column = int((x - die.xMin()) * scale)
    row = height - 1 - int((y - die.yMin()) * scale)
    return min(max(column, 0), width - 1), min(max(row, 0), height - 1)


# Accumulate standard-cell area per pixel
density = [0.0] * (width * height)
macros = []
marked = []
pixel_area = (1.0 / scale) ** 2
for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    if master.isBlock():
        macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), master.getName()))
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller():
        continue
    if mark_prefix and instance.getName().startswith(mark_prefix):
        marked.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    column, row = to_pixel((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    density[row * width + column] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / pixel_area

# Paint the background and the density map
pixels = bytearray(width * height * 3)
for index, value in enumerate(density):
    shade = int(255 - min(1.0, value) * 170)
    pixels[3 * index:3 * index + 3] = bytes((shade, shade, min(255, shade + 20)))


def fill(x0, y0, x1, y1, colour, outline):
    left, top = to_pixel(x0, y1)
    right, bottom = to_pixel(x1, y0)
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            edge = row in (top, bottom) or column in (left, right)
            offset = 3 * (row * width + column)
            pixels[offset:offset + 3] = bytes(outline if edge else colour)


# Paint macros: tiles in blue, SRAMs in orange
for x0, y0, x1, y1, name in macros:
    colour = (120, 150, 205) if name.startswith("rxbf_tile") else (235, 170, 90)
    fill(x0, y0, x1, y1, colour, (20, 30, 60))

# Paint the signal pins
for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        for box in pin.getBoxes():
            column, row = to_pixel((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    c = min(max(column + dx, 0), width - 1)
                    r = min(max(row + dy, 0), height - 1)
                    pixels[3 * (r * width + c):3 * (r * width + c) + 3] = bytes((200, 30, 30))

# Mark the named cells, each as a dot large enough to see
for x, y in marked:
    column, row = to_pixel(x, y)
    for dy in range(-3, 4):
        for dx in range(-3, 4):
            c = min(max(column + dx, 0), width - 1)
            r = min(max(row + dy, 0), height - 1)
            pixels[3 * (r * width + c):3 * (r * width + c) + 3] = bytes((20, 170, 60))

# Write the PNG
raw = b"".join(b"\x00" + bytes(pixels[3 * width * row:3 * width * (row + 1)]) for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"layout picture written: {picture_path} ({width} x {height}, {len(macros)} macros, {len(marked)} cells marked)")
