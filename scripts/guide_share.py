# Routed wire outside the global-route guides
import argparse
import collections
import os
import sys

# odb comes with openroad's own Python, so run this as
# openroad -no_init -no_splash -exit -python scripts/guide_share.py ROUTED_DB
import odb

from regions import RegionError, micron_box, read_layout

parser = argparse.ArgumentParser()
parser.add_argument("database", help="a routed database (5_2_route.odb)")
parser.add_argument("--guides", help="the saved global route of the same layout (5_1_grt.odb), "
                                     "whose guides replace the routed database's own")
parser.add_argument("--top", type=int, default=20, help="nets to list")
args = parser.parse_args()


def fail(message):
    sys.exit(f"guide_share: {message}")


for path in (args.database, args.guides):
    if path and not os.path.isfile(path):
        fail(f"no file {path}")


def signal_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]


# Collect guide boxes by net and layer
def read_guides(block):
    guides = {}
    for net in signal_nets(block):
        boxes = collections.defaultdict(list)
        for guide in net.getGuides():
            box = guide.getBox()
            boxes[guide.getLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if boxes:
            guides[net.getName()] = dict(boxes)
    return guides


# Read the guides from the global route first
# Keep only plain boxes and destroy that database before the routed one is
# read, so that one layout at a time is held in memory.
guides = None
if args.guides:
    try:
        database, block, _, _ = read_layout(odb, args.guides)
    except RegionError as error:
        fail(str(error))
    guides = read_guides(block)
    guide_layout = (block.getDefUnits(), micron_box(block.getDieArea(), block.getDefUnits()))
    odb.dbDatabase.destroy(database)
    if not guides:
        fail(f"no guides in {args.guides}")
    print(f"guide_share: {sum(len(boxes) for net in guides.values() for boxes in net.values())} guides "
          f"on {len(guides)} nets read from {args.guides}")

# Open the routed layout
try:
    database, block, core_box, regions = read_layout(odb, args.database)
except RegionError as error:
    fail(str(error))
scale = block.getDefUnits()
print(f"guide_share: {args.database}, core {core_box}")
own_guides = read_guides(block)
if guides is None:
    if not own_guides:
        fail(f"{args.database} holds no guides; give the global route with --guides")
    guides = own_guides
    print(f"guide_share: using the {len(guides)} nets' guides kept in {args.database}")
else:
    if guide_layout != (scale, micron_box(block.getDieArea(), scale)):
        fail(f"{args.guides} and {args.database} differ in units or die area, so they are not one layout")
    print(f"guide_share: {args.database} keeps guides on {len(own_guides)} nets; using those of {args.guides}")
    del own_guides

# Region boxes in database units, macros first so that they win
order = ["over banks", "over queues"] + [name for name in regions if not name.startswith("over ")]
region_boxes = [(name, tuple(round(value * scale) for value in box)) for name in order for box in regions[name]]


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def span(intervals):
    return sum(high - low for low, high in intervals)


def clip(intervals, low, high):
    return [(max(a, low), min(b, high)) for a, b in intervals if min(b, high) > max(a, low)]


def subtract(low, high, covered):
    pieces = []
    for a, b in covered:
        if a > low:
            pieces.append((low, min(a, high)))
        low = max(low, b)
        if low >= high:
            break
    if low < high:
        pieces.append((low, high))
    return [(a, b) for a, b in pieces if b > a]


# Split a segment along its length into region pieces
# A point belongs to a region as in regions.region_of: boxes are closed on
# their low sides and open on their high sides, and the macros win.
def region_pieces(horizontal, fixed, low, high):
    pieces = []
    claimed = []
    for name, (x0, y0, x1, y1) in region_boxes:
        if horizontal:
            across, along = (y0 <= fixed < y1), (x0, x1)
        else:
            across, along = (x0 <= fixed < x1), (y0, y1)
        if not across:
            continue
        part = clip([(low, high)], *along)
        if not part:
            continue
        for a, b in subtract(part[0][0], part[0][1], merge(claimed)):
            pieces.append((name, a, b))
        claimed.append(part[0])
    for a, b in subtract(low, high, merge(claimed)):
        pieces.append(("outside core", a, b))
    return pieces


def in_box(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Walk every signal wire
# A wire that crosses a guide's edge is split there: the part within the
# guide (edges included) is inside and the rest is outside. A via is
# outside when its centre lies in no guide of its net on either of its two
# metal layers.
length = collections.Counter()
outside = collections.Counter()
region_length = collections.Counter()
region_outside = collections.Counter()
via_count = collections.Counter()
via_outside = collections.Counter()
region_vias = collections.Counter()
region_vias_outside = collections.Counter()
net_length = {}
net_outside = {}
net_layer_outside = {}
clock_totals = [0, 0]
unguided = []
patches = 0
wired = 0
routed_nets = 0
opcodes = odb.dbWireDecoder
for net in signal_nets(block):
    wire = net.getWire()
    if wire is None:
        continue
    routed_nets += 1
    name = net.getName()
    net_guides = guides.get(name)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    vias = []
    point = None
    opcode = decoder.next()
    while opcode != opcodes.END_DECODE:
        if opcode in (opcodes.PATH, opcodes.SHORT, opcodes.VWIRE, opcodes.JUNCTION):
            point = None
        elif opcode in (opcodes.POINT, opcodes.POINT_EXT):
            xy = decoder.getPoint() if opcode == opcodes.POINT else decoder.getPoint_ext()[:2]
            xy = (xy[0], xy[1])
            if point is not None and xy != point:
                if xy[0] != point[0] and xy[1] != point[1]:
                    fail(f"net {name} has a diagonal segment from {point} to {xy}")
                segments.append((decoder.getLayer().getName(), point, xy))
            point = xy
        elif opcode in (opcodes.VIA, opcodes.TECH_VIA):
            via = decoder.getTechVia() if opcode == opcodes.TECH_VIA else decoder.getVia()
            if point is None:
                fail(f"net {name} has a via {via.getName()} before any point")
            vias.append((via.getBottomLayer(), via.getTopLayer(), point))
        elif opcode == opcodes.RECT:
            patches += 1
        opcode = decoder.next()
    if not segments and not vias:
        continue
    wired += 1
    if net_guides is None:
        unguided.append((name, sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for _, a, b in segments)))
        continue
    total = 0
    missed = 0
    layer_missed = collections.Counter()
    for layer, start, end in segments:
        horizontal = start[1] == end[1]
        fixed = start[1] if horizontal else start[0]
        low, high = sorted((start[0], end[0]) if horizontal else (start[1], end[1]))
        covered = []
        for x0, y0, x1, y1 in net_guides.get(layer, ()):
            if horizontal and y0 <= fixed <= y1:
                covered.append((max(x0, low), min(x1, high)))
            elif not horizontal and x0 <= fixed <= x1:
                covered.append((max(y0, low), min(y1, high)))
        covered = merge([(a, b) for a, b in covered if b >= a])
        away = subtract(low, high, covered)
        piece = high - low
        lost = span(away)
        length[layer] += piece
        outside[layer] += lost
        total += piece
        missed += lost
        layer_missed[layer] += lost
        for region, a, b in region_pieces(horizontal, fixed, low, high):
            region_length[region] += b - a
            region_outside[region] += span(clip(away, a, b))
    for bottom, top, (x, y) in vias:
        cut = bottom.getUpperLayer().getName()
        region = next((label for label, box in region_boxes if box[0] <= x < box[2] and box[1] <= y < box[3]),
                      "outside core")
        via_count[cut] += 1
        region_vias[region] += 1
        if not any(in_box(box, x, y) for layer in (bottom, top) for box in net_guides.get(layer.getName(), ())):
            via_outside[cut] += 1
            region_vias_outside[region] += 1
    net_length[name] = total
    net_outside[name] = missed
    net_layer_outside[name] = layer_missed
    if net.getSigType() == "CLOCK":
        clock_totals[0] += total
        clock_totals[1] += missed
print(f"guide_share: {routed_nets} signal nets with a wire, {wired} with segments or vias, "
      f"{len(net_length)} of them matched to guides by name, {patches} patch rectangles not counted")
if not wired:
    fail(f"{args.database} holds no routed signal wires, so there is nothing to measure")
if not net_length:
    fail(f"none of the {wired} routed nets has guides")
if unguided:
    print(f"guide_share: {len(unguided)} routed nets have no guides and are left out, "
          f"{sum(value for _, value in unguided) / scale:.1f} um of wire")
    for name, value in sorted(unguided, key=lambda item: -item[1])[:args.top]:
        print(f"  {name}  {value / scale:.1f} um")


def share(part, whole):
    return f"{100 * part / whole:6.2f} %" if whole else "     - "


# Report by layer
layers = [layer.getName() for layer in database.getTech().getLayers()
          if layer.getName() in length or layer.getName() in via_count]
print()
print("signal wire outside its net's guides, by layer")
print("  (wire split at guide edges, edges inside; a via is outside when in no guide on either metal layer)")
print(f"  {'layer':6s} {'wire um':>10s} {'outside um':>11s} {'share':>8s} {'vias':>8s} {'outside':>8s} {'share':>8s}")
for layer in layers:
    if layer in length:
        print(f"  {layer:6s} {length[layer] / scale:10.1f} {outside[layer] / scale:11.1f} {share(outside[layer], length[layer])}")
    else:
        print(f"  {layer:6s} {'':10s} {'':11s} {'':8s} {via_count[layer]:8d} {via_outside[layer]:8d} {share(via_outside[layer], via_count[layer])}")
all_length = sum(length.values())
all_outside = sum(outside.values())
all_vias = sum(via_count.values())
all_vias_outside = sum(via_outside.values())
print(f"  {'total':6s} {all_length / scale:10.1f} {all_outside / scale:11.1f} {share(all_outside, all_length)} "
      f"{all_vias:8d} {all_vias_outside:8d} {share(all_vias_outside, all_vias)}")
print(f"  clock nets: {clock_totals[0] / scale:.1f} um, {clock_totals[1] / scale:.1f} um outside, "
      f"{share(clock_totals[1], clock_totals[0]).strip()}")

# Report by region
print()
print("signal wire outside its net's guides, by region (wire split at region edges, via by centre)")
print(f"  {'region':14s} {'wire um':>10s} {'outside um':>11s} {'share':>8s} {'vias':>8s} {'outside':>8s} {'share':>8s}")
for name in list(regions) + ["outside core"]:
    if name not in regions and not region_length[name] and not region_vias[name]:
        continue
    print(f"  {name:14s} {region_length[name] / scale:10.1f} {region_outside[name] / scale:11.1f} "
          f"{share(region_outside[name], region_length[name])} {region_vias[name]:8d} {region_vias_outside[name]:8d} "
          f"{share(region_vias_outside[name], region_vias[name])}")

# List the nets with the most wire outside
print()
print(f"{args.top} nets with the most wire outside their guides")
print(f"  {'net':48s} {'wire um':>9s} {'outside um':>10s} {'share':>8s} {'guides':>6s}  worst layer")
for name in sorted(net_outside, key=lambda name: -net_outside[name])[:args.top]:
    layer, worst = net_layer_outside[name].most_common(1)[0] if net_outside[name] else ("-", 0)
    boxes = sum(len(value) for value in guides[name].values())
    print(f"  {name:48s} {net_length[name] / scale:9.1f} {net_outside[name] / scale:10.1f} "
          f"{share(net_outside[name], net_length[name])} {boxes:6d}  {layer} {worst / scale:.1f} um")
print(f"guide_share: {all_outside / scale:.1f} of {all_length / scale:.1f} um outside the guides "
      f"({share(all_outside, all_length).strip()}), {all_vias_outside} of {all_vias} vias")
