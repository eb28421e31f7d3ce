"""Static IR drop map"""
import argparse
import csv
import math
import struct
import sys
import zlib

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="NET.voltage.csv with X location, Y location and Voltage columns")
parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the voltage itself")
parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die and the macros")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros, for their sizes")
parser.add_argument("--height", type=int, default=640, help="pixels from the die's south edge to its north edge")
parser.add_argument("--caption", default="", help="net and run name to print under the colour scale")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the drop at every node
points = []
with open(args.voltages) as table:
    for row in csv.DictReader(table):
        try:
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"ir_map: unreadable row in {args.voltages}: {row}")
        points.append((x, y, volts if args.ground else args.supply - volts))
if not points:
    sys.exit(f"ir_map: no points in {args.voltages}")
worst = max(points, key=lambda point: point[2])
print(f"ir_map: {len(points)} nodes, worst drop {worst[2] * 1000:.2f} mV at ({worst[0]:.2f}, {worst[1]:.2f})", flush=True)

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

# Read the die and the placed macros
units, die, macros = 1000.0, None, []
with open(args.def_file) as def_file:
    statement, inside = "", False
    for line in def_file:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = db.DBox(float(words[2]) / units, float(words[3]) / units,
                          float(words[6]) / units, float(words[7]) / units)
        elif words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside:
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            words, statement = statement.split(), ""
            if len(words) > 2 and words[2] in sizes and "(" in words:
                at = words.index("(")
                x, y, orientation = float(words[at + 1]) / units, float(words[at + 2]) / units, words[at + 4]
                width, height = sizes[words[2]]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append(db.DBox(x, y, x + width, y + height))
if die is None:
    sys.exit(f"ir_map: no DIEAREA in {args.def_file}")
if not macros:
    sys.exit(f"ir_map: none of {', '.join(sorted(sizes))} is placed in {args.def_file}")
print(f"ir_map: die {die.width():.2f} x {die.height():.2f} um, {len(macros)} macros", flush=True)

# Lay out the canvas with the colour scale east of the die
scale = args.height / die.height()
margin = 12 / scale
scale_width = 140 / scale
origin = db.DPoint(die.left - margin, die.bottom - margin)
columns = int((die.width() + 2 * margin + scale_width) * scale)
rows = int((die.height() + 2 * margin) * scale)
canvas = [[(255, 255, 255)] * columns for _ in range(rows)]


def pixel_of(x, y):
    return int((x - origin.x) * scale), rows - 1 - int((y - origin.y) * scale)


# Keep the worst drop in each pixel
drops = [[-1.0] * columns for _ in range(rows)]
for x, y, drop in points:
    column, row = pixel_of(x, y)
    if 0 <= row < rows and 0 <= column < columns:
        drops[row][column] = max(drops[row][column], drop)

# Fill pixels between nodes from their neighbours
# Every instance gives one node, at its supply pin, so a pixel between two
# pins has none. Two passes of the worst neighbour close those gaps and
# leave wider holes blank.
for _ in range(2):
    filled = [line[:] for line in drops]
    for row in range(1, rows - 1):
        for column in range(1, columns - 1):
            if drops[row][column] < 0:
                filled[row][column] = max(drops[row + dy][column + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1))
    drops = filled

# Choose round ticks for the colour scale
top = worst[2] * 1000
decade = 10 ** math.floor(math.log10(top)) if top > 0 else 1.0
step, intervals = next((factor * decade / 10, math.ceil(top / (factor * decade / 10)))
                       for factor in (1, 2, 2.5, 5, 10, 20)
                       if math.ceil(top / (factor * decade / 10)) <= 6)
intervals = max(intervals, 1)
top = step * intervals

# Shade from blue through pale yellow to dark red
ramp = [(49, 54, 149), (69, 117, 180), (171, 217, 233), (255, 255, 191), (253, 174, 97), (215, 48, 39), (120, 0, 30)]


def shade(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(ramp) - 1)
    low = min(int(fraction), len(ramp) - 2)
    part = fraction - low
    return tuple(int(a + (b - a) * part) for a, b in zip(ramp[low], ramp[low + 1]))


# Draw the die, blank where the grid has no node
left, bottom = pixel_of(die.left, die.bottom)
right, upper = pixel_of(die.right, die.top)
for row in range(upper, bottom + 1):
    for column in range(left, right + 1):
        drop = drops[row][column]
        canvas[row][column] = shade(drop * 1000 / top) if drop >= 0 else (225, 225, 225)


def paint(region, colour, alpha=1.0):
    region.merge()
    pixel = int(1 / scale / 0.001)
    start = db.Point(int(origin.x * 1000), int(origin.y * 1000))
    for row, line in enumerate(region.rasterize(start, db.Vector(pixel, pixel), columns, rows)):
        target = canvas[rows - 1 - row]
        for column, covered in enumerate(line):
            if covered > 0:
                weight = alpha * min(1.0, covered / pixel / pixel)
                target[column] = tuple(int(o + (c - o) * weight) for o, c in zip(target[column], colour))


def to_region(box):
    return db.Region(db.Box(int(box.left * 1000), int(box.bottom * 1000), int(box.right * 1000), int(box.top * 1000)))


def frame(box, width):
    outer = to_region(box)
    return outer - outer.sized(-int(width / scale * 1000))


generator = db.TextGenerator.default_generator()


def write(words, left, bottom, pixels=11, colour=(40, 40, 40)):
    glyphs = generator.text(words, 0.001, pixels / scale / generator.dheight(), False, 0.35 / scale)
    paint(glyphs.moved(int(left * 1000), int(bottom * 1000)), colour)


# Fill each macro with the drop at its own supply node
# A macro's pins meet the grid at one node, so the box shows that node's
# drop rather than a spread over its area.
for box in macros:
    inside = [drop for x, y, drop in points if box.contains(db.DPoint(x, y))]
    paint(to_region(box), shade(max(inside) * 1000 / top) if inside else (225, 225, 225))

# Outline the macros and the die
for box in macros:
    paint(frame(box, 1.5), (20, 20, 20))
paint(frame(die, 1.0), (60, 60, 60))


def cross_at(x, y):
    arm, half = 5 / scale, 0.6 / scale
    mark = db.Region()
    for dx, dy in ((arm, half), (half, arm)):
        mark.insert(db.Box(int((x - dx) * 1000), int((y - dy) * 1000), int((x + dx) * 1000), int((y + dy) * 1000)))
    return mark


# Mark the worst node
mark = cross_at(worst[0], worst[1])
paint(mark.sized(int(1.2 / scale * 1000)), (255, 255, 255))
paint(mark, (0, 0, 0))

# Draw the colour scale in mV and in percent of the supply
# The stroke font has capitals only, so the unit is spelled out to keep mV
# apart from MV.
bar_left = die.right + margin + 12 / scale
bar_width = 18 / scale
bar_bottom = die.center().y - 120 / scale
bar_height = 240 / scale
for band in range(240):
    y = bar_bottom + band / scale
    paint(to_region(db.DBox(bar_left, y, bar_left + bar_width, y + 1 / scale)), shade((band + 0.5) / 240))
paint(frame(db.DBox(bar_left, bar_bottom, bar_left + bar_width, bar_bottom + bar_height), 1.0), (60, 60, 60))
for tick in range(intervals + 1):
    millivolts = step * tick
    y = bar_bottom + bar_height * tick / intervals
    paint(to_region(db.DBox(bar_left + bar_width, y - 0.5 / scale, bar_left + bar_width + 5 / scale, y + 0.5 / scale)),
          (60, 60, 60))
    write(f"{millivolts:g}  {millivolts / (args.supply * 10):.1f}%", bar_left + bar_width + 9 / scale, y - 4 / scale, 10)
header = ["static drop", "millivolts and", f"% of {args.supply:g} V"]
for line, words in enumerate(header):
    write(words, bar_left, bar_bottom + bar_height + (50 - 16 * line) / scale, 10)

# Explain the marks under the scale
y = bar_bottom - 30 / scale
mark = cross_at(bar_left + bar_width / 2, y + 4 / scale)
paint(mark.sized(int(1.2 / scale * 1000)), (255, 255, 255))
paint(mark, (0, 0, 0))
write(f"worst {worst[2] * 1000:.2f}", bar_left + bar_width + 9 / scale, y, 10)
y -= 22 / scale
paint(to_region(db.DBox(bar_left, y, bar_left + bar_width, y + 10 / scale)), (225, 225, 225))
paint(frame(db.DBox(bar_left, y, bar_left + bar_width, y + 10 / scale), 1.0), (60, 60, 60))
write("no node", bar_left + bar_width + 9 / scale, y, 10)
y -= 22 / scale
paint(frame(db.DBox(bar_left, y, bar_left + bar_width, y + 10 / scale), 1.5), (20, 20, 20))
write("macro, at", bar_left + bar_width + 9 / scale, y, 10)
write("its pin node", bar_left + bar_width + 9 / scale, y - 15 / scale, 10)
if args.caption:
    write(args.caption, bar_left, die.bottom, 10)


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
print(f"ir_map: scale 0 to {top:g} mV, wrote {args.out} ({columns} x {rows}, {len(png) // 1024} KB)")
