# Global-route overflow map
import argparse
import collections
import re
import sys
import zlib
import struct

# odb comes with openroad's own Python, so run this as
# openroad -no_init -no_splash -exit -python scripts/congestion_png.py DB REPORT OUT
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", help="the database that was routed, for the outline and macros")
parser.add_argument("report", help="the global router's -congestion_report_file")
parser.add_argument("out", help="PNG to write")
parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
args = parser.parse_args()


def fail(message):
    sys.exit(f"congestion_png: {message}")


# Read the overflowing edges
pattern = re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)")
edges = collections.Counter()
total = 0
try:
    lines = open(args.report).read().splitlines()
except OSError as error:
    fail(f"cannot read {args.report}: {error}")
overflow = None
for line in lines:
    text = line.strip()
    if not text or text.startswith(("violation type:", "srcs:")):
        continue
    found = re.search(r"overflow:(\d+)", text)
    if found:
        overflow = int(found.group(1))
        continue
    box = pattern.search(text)
    if box:
        if overflow is None:
            fail(f"bbox without overflow in {args.report}: {text}")
        edges[tuple(float(value) for value in box.groups())] += overflow
        total += overflow
        overflow = None
        continue
    fail(f"unparsed line in {args.report}: {text}")
print(f"congestion_png: {len(edges)} gcells over capacity, total overflow {total}")

# Read the outline and the macros
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.xMax() / units * args.scale) + 1
height = int(die.yMax() / units * args.scale) + 1
pixels = bytearray(b"\xff" * width * height * 3)


def paint(x0, y0, x1, y1, colour):
    left, right = int(x0 * args.scale), min(width - 1, int(x1 * args.scale))
    bottom, top = int(y0 * args.scale), min(height - 1, int(y1 * args.scale))
    for y in range(bottom, top + 1):
        row = (height - 1 - y) * width
        for x in range(left, right + 1):
            pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)


# Draw the core, the macros, then the overflow from yellow to red
core = block.getCoreArea()
paint(core.xMin() / units, core.yMin() / units, core.xMax() / units, core.yMax() / units, (235, 235, 235))
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        box = instance.getBBox()
        paint(box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units, (150, 150, 165))
worst = max(edges.values(), default=1)
for (x0, y0, x1, y1), value in edges.items():
    share = min(1.0, value / worst)
    paint(x0, y0, x1, y1, (230, int(200 * (1 - share)), 0))

# Write an RGB PNG
raw = b"".join(b"\x00" + bytes(pixels[3 * y * width:3 * (y + 1) * width]) for y in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(args.out, "wb") as stream:
    stream.write(png)
print(f"congestion_png: wrote {args.out}, {width} x {height} pixels, worst gcell overflow {worst}")
