# Placement picture of a block: standard cells coloured by top-level module,
# macros and hardened blocks in grey, blockages hatched out
# Usage: openroad -python -exit scripts/layout_picture.py DB.odb OUT.png [PIXELS_PER_UM]
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / units * scale) + 1
height = int(die.dy() / units * scale) + 1

palette = [(214, 39, 40), (31, 119, 180), (44, 160, 44), (255, 127, 14),
           (148, 103, 189), (140, 86, 75), (227, 119, 194), (23, 190, 207),
           (188, 189, 34), (0, 0, 128), (128, 0, 0), (0, 128, 128),
           (255, 215, 0), (70, 130, 180), (210, 105, 30)]
colours = {}
pixels = bytearray(b"\xff" * (width * height * 3))


def paint(x0, y0, x1, y1, colour):
    left = max(0, int((x0 - die.xMin()) / units * scale))
    right = min(width - 1, int((x1 - die.xMin()) / units * scale))
    bottom = max(0, int((y0 - die.yMin()) / units * scale))
    top = min(height - 1, int((y1 - die.yMin()) / units * scale))
    for y in range(bottom, top + 1):
        row = (height - 1 - y) * width * 3
        for x in range(left, right + 1):
            pixels[row + 3 * x:row + 3 * x + 3] = bytes(colour)


# macros first, cells on top
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (200, 200, 200))

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    module = inst.getName().split("/")[0].split(".")[0]
    if not module.startswith("u_"):
        module = "other"
    if module not in colours:
        colours[module] = (90, 90, 90) if module == "other" else palette[len(colours) % len(palette)]
    box = inst.getBBox()
    paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colours[module])

raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))

for module, colour in sorted(colours.items()):
    print("%-28s #%02x%02x%02x" % ((module,) + colour))
