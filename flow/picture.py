# Placement picture of a database, run as: openroad -python -exit flow/picture.py DB PNG [units]
# Cells are drawn as density, macros red, fences green, keep-outs orange and pins cyan.
# With units, each unit's cells get a colour of their own (table below) and macros are outlined.
import struct
import sys
import zlib

import numpy
import odb

source, target = sys.argv[1], sys.argv[2]
by_unit = len(sys.argv) > 3 and sys.argv[3] == "units"

# unit colours, first matching prefix wins
units = [
    ("u_front/u_dec0/", (0.95, 0.45, 0.35)),
    ("u_front/u_dec1/", (0.95, 0.75, 0.30)),
    ("u_front/", (0.85, 0.55, 0.85)),
    ("u_engine/u_mac/", (0.35, 0.60, 0.95)),
    ("u_engine/u_feeder/", (0.35, 0.85, 0.85)),
    ("u_engine/", (0.55, 0.85, 0.45)),
    ("u_align_buffer/", (0.95, 0.95, 0.45)),
    ("u_tx/", (1.00, 1.00, 1.00)),
]
other_colour = (0.55, 0.55, 0.60)
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = 900.0 / die.dx()
width, height = int(die.dx() * scale) + 1, int(die.dy() * scale) + 1
density = numpy.zeros((height, width))
image = numpy.zeros((height, width, 3))


def span(box):
    x0, x1 = int(box.xMin() * scale), max(int(box.xMin() * scale) + 1, int(box.xMax() * scale))
    y0, y1 = int(box.yMin() * scale), max(int(box.yMin() * scale) + 1, int(box.yMax() * scale))
    return slice(height - y1, height - y0), slice(x0, x1)


def outline(box, color):
    rows, cols = span(box)
    for line in (image[rows, cols.start], image[rows, cols.stop - 1], image[rows.start, cols], image[rows.stop - 1, cols]):
        line[...] = color


core = block.getCoreArea()
image[span(core)] = (0.08, 0.08, 0.12)
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        if by_unit:
            image[span(box)] = (0.25, 0.05, 0.05)
        else:
            image[span(box)] = (0.75, 0.15, 0.15)
    elif by_unit and inst.isPlaced():
        if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            continue
        name = inst.getName()
        colour = next((c for prefix, c in units if name.startswith(prefix)), other_colour)
        image[span(box)] = colour
    elif inst.isPlaced():
        rows, cols = span(box)
        density[rows, cols] += box.getDX() * box.getDY() * scale * scale / max(1, (rows.stop - rows.start) * (cols.stop - cols.start))
# Density is averaged over 3 x 3 pixels, about 0.6 um square.
kernel = sum(numpy.roll(numpy.roll(density, dy, 0), dx, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9
cells = numpy.clip(kernel, 0.0, 1.0)[..., None]
image = numpy.where(cells > 0, image * (1 - cells) + cells * numpy.array((0.55, 0.65, 0.85)), image)
if by_unit:
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            outline(inst.getBBox(), (1.0, 1.0, 1.0))
for blockage in block.getBlockages():
    outline(blockage.getBBox(), (0.95, 0.6, 0.1))
for region in block.getRegions():
    for box in region.getBoundaries():
        outline(box, (0.2, 0.9, 0.3))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            rows, cols = span(box)
            image[max(0, rows.start - 2):rows.stop + 2, max(0, cols.start - 2):cols.stop + 2] = (0.2, 0.9, 0.9)

pixels = (numpy.clip(image, 0, 1) * 255).astype(numpy.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(target, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
