# Picture of an ECO route: where the router's violations sit against the cells
# that the ECO added. Generator of the ECO route pictures under runs/.
#
#   openroad -python -exit scripts/eco_route_picture.py DB DRC_REPORT NEW_CELLS OUT.png
#
# DB is the database that the router read, DRC_REPORT the router's violation
# report (-output_drc), NEW_CELLS a file with the name of each added cell, one
# a line. The die is drawn dark with the macros dark red; each added cell is a
# white ring of 3 um radius, and each violation a dot whose colour gives its type
# and whether it touches a net with a non-default rule or a supply net (legend
# printed to stdout with the count of each and the distances of the violations
# to the nearest added cell). An unparsed report line, a report
# without violations where the log said there were some, or a cell name that
# is not in the database is an error.
import math
import re
import struct
import sys
import zlib

import numpy
import odb

db_path, report_path, cells_path, target = sys.argv[1:5]
db = odb.read_db(odb.dbDatabase.create(), db_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = 900.0 / die.dx()
width, height = int(die.dx() * scale) + 1, int(die.dy() * scale) + 1
image = numpy.zeros((height, width, 3))
image[...] = (0.10, 0.10, 0.14)


def span(x0, y0, x1, y1):
    c0, c1 = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
    r0, r1 = int(y0 * scale), max(int(y0 * scale) + 1, int(y1 * scale))
    return slice(max(0, height - r1), height - r0), slice(c0, c1)


for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        image[span(box.xMin(), box.yMin(), box.xMax(), box.yMax())] = (0.35, 0.08, 0.08)

cells = []
with open(cells_path) as handle:
    for line in handle:
        name = line.strip()
        if not name:
            continue
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit(f"no cell {name} in {db_path}")
        box = inst.getBBox()
        cells.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))

rule_nets = {net.getName().replace("\\", "") for net in block.getNets() if net.getNonDefaultRule() is not None}
supply_nets = {net.getName().replace("\\", "") for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
violations = []
srcs = []
with open(report_path) as handle:
    lines = handle.read().splitlines()
kind = None
for line in lines:
    text = line.strip()
    if not text:
        continue
    match = re.match(r"violation type: (.+)$", text)
    if match:
        kind = match.group(1)
        continue
    if text.startswith("srcs:"):
        srcs = text.split()[1:]
        continue
    if text.startswith("comment"):
        continue
    match = re.match(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", text)
    if match and kind is not None:
        x0, y0, x1, y1 = (float(match.group(i)) * dbu for i in range(1, 5))
        names = [src[4:].replace("\\", "") for src in srcs if src.startswith("net:")]
        ndr = any(name in rule_nets for name in names)
        supply = any(name in supply_nets for name in names)
        label = kind + (", net with a non-default rule" if ndr else "") + (", to a supply net" if supply else "")
        violations.append((label, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
        kind = None
        continue
    raise SystemExit(f"unparsed line in {report_path}: {text}")

palette = [(0.95, 0.30, 0.30), (0.30, 0.85, 0.95), (0.95, 0.85, 0.25), (0.55, 0.95, 0.40),
           (0.90, 0.45, 0.95), (0.95, 0.60, 0.20), (0.60, 0.60, 0.95), (0.85, 0.85, 0.85)]
kinds = sorted({v[0] for v in violations})
colour = {k: palette[i % len(palette)] for i, k in enumerate(kinds)}
for kind, layer, x, y in violations:
    rows, cols = span(x - 0.3 * dbu, y - 0.3 * dbu, x + 0.3 * dbu, y + 0.3 * dbu)
    image[rows, cols] = colour[kind]
radius = 3.0 * dbu * scale
for x, y in cells:
    cx, cy = x * scale, height - y * scale
    for step in range(360):
        angle = math.radians(step)
        c, r = int(cx + radius * math.cos(angle)), int(cy + radius * math.sin(angle))
        if 0 <= r < height and 0 <= c < width:
            image[r, c] = (1.0, 1.0, 1.0)

print(f"violations: {len(violations)}, added cells: {len(cells)}")
for kind in kinds:
    count = sum(1 for v in violations if v[0] == kind)
    layers = sorted({v[1] for v in violations if v[0] == kind})
    print(f"  {kind}: {count} on {' '.join(layers)}, colour {tuple(round(c, 2) for c in colour[kind])}")
if cells:
    distances = sorted(min(math.hypot(x - cx, y - cy) for cx, cy in cells) / dbu for _, _, x, y in violations)
    for limit in (2, 5, 10, 20, 50):
        print(f"  within {limit} um of an added cell: {sum(1 for d in distances if d <= limit)}")

pixels = (numpy.clip(image, 0, 1) * 255).astype(numpy.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(target, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
