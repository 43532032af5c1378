import struct
import sys
import zlib

import numpy
import odb

# Usage: openroad -python scripts/layout_picture.py DATABASE PICTURE
# Cells are drawn as their local density in grey, macros in blue, the met4 stripes in amber and
# the pins in red, on a white die.
database, picture = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
width = 1200
scale = width / (die.xMax() - die.xMin())
height = int(round((die.yMax() - die.yMin()) * scale))


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    return slice(max(y0, 0), min(y1, height)), slice(max(x0, 0), min(x1, width))


# CELL DENSITY
# Cell area is summed in bins of 8 by 8 pixels and shown as the bin's fill.
bin_size = 8
bins = numpy.zeros((height // bin_size + 1, width // bin_size + 1))
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    x = ((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale
    y = (die.yMax() - (box.yMin() + box.yMax()) / 2) * scale
    bins[int(y) // bin_size, int(x) // bin_size] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
bin_area = (bin_size / scale) ** 2
density = numpy.kron(bins / bin_area, numpy.ones((bin_size, bin_size)))[:height, :width]
image = numpy.full((height, width, 3), 255.0)
shade = numpy.clip(density, 0.0, 1.0)[..., None]
image = image * (1 - 0.75 * shade)

# STRIPES
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.getTechLayer() is not None and wire.getTechLayer().getName() == "met4":
                image[pixels(wire)] = (224, 160, 32)

# MACROS AND PINS
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        image[pixels(inst.getBBox())] = (47, 85, 151)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            rows, columns = pixels(box)
            image[max(rows.start - 2, 0):rows.stop + 2, max(columns.start - 2, 0):columns.stop + 2] = (200, 30, 30)

# PNG
raw = b"".join(b"\x00" + row.astype(numpy.uint8).tobytes() for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
