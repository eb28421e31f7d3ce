"""Layout picture of the routed block"""
import argparse
import re
import struct
import sys
import xml.etree.ElementTree as ElementTree
import zlib

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lyp", required=True, help="the kit's layer properties, for the layer numbers")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros, for their sizes")
parser.add_argument("--out", required=True)
parser.add_argument("--height", type=int, default=640, help="pixels from the die's south edge to its north edge")
parser.add_argument("--caption", default="", help="run name to print under the legend")
args = parser.parse_args()

# Find the upper metals by name
numbers = {}
for node in ElementTree.parse(args.lyp).iter("properties"):
    name = re.search(r"(\S+) drawing$", node.findtext("name", ""))
    source = re.match(r"(\d+)/(\d+)", node.findtext("source", ""))
    if name and source:
        numbers[name.group(1)] = (int(source.group(1)), int(source.group(2)))
metals = ("M5", "M6", "M7")
for metal in metals:
    if metal not in numbers:
        sys.exit(f"layout_image: {metal} drawing is not in {args.lyp}")

# Read the macro sizes
sizes = {}
for path in args.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit(f"layout_image: no MACRO with a SIZE in {' '.join(args.lef)}")

# Load the stream
print(f"layout_image: reading {args.gds}", flush=True)
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
if top is None:
    sys.exit(f"layout_image: {args.gds} has no top cell")
dbu = layout.dbu
die = top.dbbox()

# Collect macros and placed cells
# The memories stream as empty cells, so their boxes come from the LEF sizes
# and the instance transforms.
banks, queues = [], []
cells = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        width, height = sizes[name]
        box = instance.dcplx_trans * db.DBox(0, 0, width, height)
        path = str(instance.property(1) or "")
        bank = re.search(r"bank\[(\d+)\]", path)
        core = re.search(r"u_core(\d+)", path)
        if bank:
            banks.append((f"B{bank.group(1)}", box))
        else:
            queues.append((f"Q{core.group(1)}" if core else name, box))
    elif not name.startswith("VIA"):
        cells.insert(instance.bbox())
cells.merge()
if not banks:
    sys.exit(f"layout_image: no bank macro ({', '.join(sorted(sizes))}) is placed in {top.name}")
print(f"layout_image: {len(banks)} banks, {len(queues)} other macros, "
      f"{cells.area() * dbu * dbu:.0f} um2 under cells", flush=True)

# Split each upper metal into signal wires and power straps
strap_width = 0.08
signal, straps = {}, {}
for metal in metals:
    index = layout.find_layer(*numbers[metal])
    signal[metal], straps[metal] = db.Region(), db.Region()
    if index is None:
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if min(box.width(), box.height()) * dbu > strap_width:
            straps[metal].insert(shape.polygon)
        else:
            signal[metal].insert(shape.polygon)
    print(f"layout_image: {metal} {signal[metal].count()} wires, {straps[metal].count()} straps", flush=True)
if all(region.is_empty() for region in signal.values()):
    sys.exit("layout_image: no wiring on M5 to M7, so the stream is not routed")

# Lay out the canvas with a legend column east of the die
scale = args.height / die.height()
margin = 12 / scale
legend_width = 175 / scale
origin = db.DPoint(die.left - margin, die.bottom - margin)
columns = int((die.width() + 2 * margin + legend_width) * scale)
rows = int((die.height() + 2 * margin) * scale)
pixel = int(1 / scale / dbu)
canvas = [[(255, 255, 255)] * columns for _ in range(rows)]


def paint(region, colour, alpha=1.0, gain=1.0):
    region.merge()
    area = pixel * pixel
    start = db.Point(int(origin.x / dbu), int(origin.y / dbu))
    for row, line in enumerate(region.rasterize(start, db.Vector(pixel, pixel), columns, rows)):
        target = canvas[rows - 1 - row]
        for column, covered in enumerate(line):
            if covered > 0:
                weight = alpha * min(1.0, gain * covered / area)
                target[column] = tuple(int(o + (c - o) * weight) for o, c in zip(target[column], colour))


def to_region(box):
    return db.Region(db.Box(int(box.left / dbu), int(box.bottom / dbu), int(box.right / dbu), int(box.top / dbu)))


def frame(box, width):
    outer = to_region(box)
    return outer - outer.sized(-int(width / scale / dbu))


generator = db.TextGenerator.default_generator()


def text(words, pixels, bold):
    return generator.text(words, dbu, pixels / scale / generator.dheight(), False, bold / scale)


def write(words, left, bottom, pixels=11, colour=(40, 40, 40)):
    paint(text(words, pixels, 0.35).moved(int(left / dbu), int(bottom / dbu)), colour)


def label(words, centre, pixels, upright=False):
    glyphs = text(words, pixels, 0.6)
    if upright:
        glyphs.transform(db.Trans(db.Trans.R90))
    middle = glyphs.bbox().center()
    glyphs.move(int(centre.x / dbu) - middle.x, int(centre.y / dbu) - middle.y)
    paint(glyphs.sized(int(1.6 / scale / dbu)), (255, 255, 255), 0.85)
    paint(glyphs, (25, 25, 25))


# Draw the die, cells and macros
print("layout_image: drawing", flush=True)
paint(to_region(die), (250, 250, 248))
paint(cells, (226, 224, 214))
macro_fill = (150, 164, 186)
macros = banks + queues
for _, box in macros:
    paint(to_region(box), macro_fill)

# Draw the upper metals, straps faint and signal wires by layer
# A pixel takes a layer's colour in proportion to the wire area in it, so
# sparse routing stays pale and the rows show through.
for metal in metals:
    paint(straps[metal], (150, 150, 150), 0.18)
wire_colours = {"M5": (31, 104, 196), "M6": (224, 118, 22), "M7": (196, 26, 92)}
for metal in metals:
    paint(signal[metal], wire_colours[metal], 0.55, gain=2.0)

# Veil the wiring over the macros and outline them
for _, box in macros:
    paint(to_region(box), macro_fill, 0.6)
    paint(frame(box, 1.5), (40, 52, 72))
paint(frame(die, 1.0), (60, 60, 60))

# Name the macros
for short, box in banks:
    label(short, box.center(), 13)
for short, box in queues:
    label(short, box.center(), 11)

# Name the floorplan regions
middle = die.center().y
north_banks = [box for _, box in banks if box.bottom > middle]
south_banks = [box for _, box in banks if box.top < middle]
bank_west = min(box.left for _, box in banks)
east_middle = (bank_west + die.right) / 2
north_top = max(box.top for box in north_banks)
south_bottom = min(box.bottom for box in south_banks)
spine_bottom = max(box.top for box in south_banks)
spine_top = min(box.bottom for box in north_banks)
label("north band", db.DPoint(east_middle, (north_top + die.top) / 2), 12)
label("south band", db.DPoint(east_middle, (die.bottom + south_bottom) / 2), 12)
label("spine", db.DPoint(east_middle, (spine_bottom + spine_top) / 2), 15)
strip_middle = (max((box.right for _, box in queues), default=die.left) + bank_west) / 2
label("west strip", db.DPoint(strip_middle, middle), 12, upright=True)
for row in (north_banks, south_banks):
    for west in row:
        east = min((box for box in row if box.left > west.right), key=lambda box: box.left, default=None)
        if east and (east.left - west.right) * scale > 20:
            label("channel", db.DPoint((west.right + east.left) / 2, west.center().y), 11, upright=True)

# Draw the legend
legend_left = die.right + margin + 10 / scale
entries = [
    (macro_fill, "SRAM macro"),
    ((226, 224, 214), "cell rows"),
    (wire_colours["M5"], "M5 signal"),
    (wire_colours["M6"], "M6 signal"),
    (wire_colours["M7"], "M7 signal"),
    ((205, 205, 205), "M5-M7 straps"),
]
y = die.top - 14 / scale
for colour, words in entries:
    swatch = db.DBox(legend_left, y, legend_left + 14 / scale, y + 10 / scale)
    paint(to_region(swatch), colour)
    paint(frame(swatch, 1.0), (90, 90, 90))
    write(words, legend_left + 20 / scale, y + 1 / scale)
    y -= 20 / scale
y -= 10 / scale
bank_box, queue_box = banks[0][1], (queues[0][1] if queues else None)
notes = [f"B0-B{len(banks) - 1} bank SRAM", f"{bank_box.width():.2f} x {bank_box.height():.0f} um"]
if queue_box:
    notes += [f"Q0-Q{len(queues) - 1} core queue", f"{queue_box.width():.2f} x {queue_box.height():.0f} um"]
notes += ["", "die", f"{die.width():.2f} x {die.height():.2f} um"]
for words in notes:
    write(words, legend_left, y, 10)
    y -= 15 / scale

# Draw a scale bar and the run name
ruler = 20.0
y -= 10 / scale
paint(to_region(db.DBox(legend_left, y, legend_left + ruler, y + 3 / scale)), (40, 40, 40))
write(f"{ruler:.0f} um", legend_left, y + 7 / scale, 10)
if args.caption:
    write(args.caption, legend_left, die.bottom, 10)


# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


raw = bytearray()
for line in canvas:
    raw.append(0)
    for colour in line:
        raw += bytes(colour)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b"")
with open(args.out, "wb") as image:
    image.write(png)
print(f"layout_image: wrote {args.out}, {columns} x {rows} pixels, {len(png) // 1024} KB")
