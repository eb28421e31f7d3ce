# Router markers by region and master
import argparse
import collections
import os
import re
import sys

# odb comes with openroad's own Python, so run this as
# openroad -no_init -no_splash -exit -python scripts/marker_regions.py DB REPORT
import odb

from regions import RegionError, derive_regions, find_macros, inside, overlap, region_of

parser = argparse.ArgumentParser()
parser.add_argument("database", help="the routed database that the report belongs to")
parser.add_argument("report", help="the detailed router's -output_drc report")
parser.add_argument("--log", help="the route log, for the router's pin-access summary")
parser.add_argument("--top", type=int, default=20, help="masters to list")
parser.add_argument("--least", type=int, default=100, help="fewest instances for a master to be ranked by rate")
args = parser.parse_args()


def fail(message):
    sys.exit(f"marker_regions: {message}")


# Check the inputs
for path in (args.database, args.report):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# Read the markers
box_pattern = re.compile(r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
markers = []
kind = None
sources = None
with open(args.report) as report:
    for number, line in enumerate(report, 1):
        if not line.strip():
            continue
        match = re.match(r"violation type:\s*(.+?)\s*$", line)
        if match:
            if kind is not None:
                fail(f"line {number}: a marker without a box")
            kind, sources = match.group(1), []
            continue
        match = re.match(r"\s*srcs:(.*)$", line)
        if match and kind is not None:
            sources = match.group(1).split()
            continue
        match = box_pattern.match(line)
        if match and kind is not None:
            x0, y0, x1, y1 = (float(match.group(i)) for i in range(1, 5))
            markers.append((kind, match.group(5), x0, y0, x1, y1, sources))
            kind = None
            continue
        fail(f"line {number} of {args.report} not understood: {line.rstrip()}")
if kind is not None:
    fail("the last marker has no box")
if not markers:
    fail(f"no markers in {args.report}")
print(f"marker_regions: {len(markers)} markers read from {args.report}")

# Flag capped types
# The router writes at most 10,000 markers of one type to its report, so a
# type at exactly that count is a sample and its total is in the route log.
for kind, count in collections.Counter(marker[0] for marker in markers).items():
    if count == 10000:
        print(f"marker_regions: {count} markers of type {kind}, the report's cap, so this type is a sample")

# Open the layout
database = odb.dbDatabase.create()
if odb.read_db(database, args.database) is None:
    fail(f"cannot read {args.database}")
block = database.getChip().getBlock()
scale = block.getDefUnits()
core = block.getCoreArea()
core_box = (core.xMin() / scale, core.yMin() / scale, core.xMax() / scale, core.yMax() / scale)
print(f"marker_regions: {args.database}, core {core_box}")


def um_box(instance):
    box = instance.getBBox()
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


# Derive the regions from the banks
try:
    banks, queues = find_macros(block)
    regions = derive_regions(core_box, banks, queues)
except RegionError as error:
    fail(str(error))
print("marker_regions: regions (x0, y0, x1, y1 in um)")
for name, boxes in regions.items():
    for box in boxes:
        print(f"  {name:14s} ({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f})")


# Measure region areas and cell areas
physical = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")
area = {name: sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) for name, boxes in regions.items()}
free_area = dict(area)
for name in ("west strip N", "west strip mid", "west strip S"):
    free_area[name] -= sum(overlap(queue, region) for queue in queues for region in regions[name])
free_area["over banks"] = free_area["over queues"] = 0.0
cell_area = collections.Counter()
instances = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        continue
    box = um_box(instance)
    instances.append((instance.getName(), master.getName(), box))
    if physical.match(master.getName()):
        continue
    for name, boxes in regions.items():
        for region in boxes:
            share = overlap(box, region)
            if share:
                cell_area[name] += share
print(f"marker_regions: {len(instances)} standard-cell instances")

# Bin the markers by region
by_region = collections.Counter()
layers_by_region = collections.defaultdict(collections.Counter)
kinds_by_region = collections.defaultdict(collections.Counter)
for kind, layer, mx0, my0, mx1, my1, _ in markers:
    name = region_of(regions, (mx0 + mx1) / 2, (my0 + my1) / 2)
    by_region[name] += 1
    layers_by_region[name][layer] += 1
    kinds_by_region[name][kind] += 1

print()
print("markers by region (centre of the marker's box)")
print(f"  {'region':14s} {'markers':>8s} {'share':>7s} {'area um2':>9s} {'per 100um2':>10s} {'density':>8s}")
for name in list(regions) + ["outside core"]:
    if name not in regions and not by_region[name]:
        continue
    region_area = area.get(name, 0.0)
    rate = 100 * by_region[name] / region_area if region_area else 0.0
    density = f"{100 * cell_area[name] / free_area[name]:.1f} %" if free_area.get(name) else "-"
    print(f"  {name:14s} {by_region[name]:8d} {100 * by_region[name] / len(markers):6.1f}% {region_area:9.1f} {rate:10.1f} {density:>8s}")

# Sum the west strip
strip = [name for name in regions if name.startswith("west strip")]
strip_markers = sum(by_region[name] for name in strip)
strip_area = sum(area[name] for name in strip)
strip_density = 100 * sum(cell_area[name] for name in strip) / sum(free_area[name] for name in strip)
print(f"  {'west strip':14s} {strip_markers:8d} {100 * strip_markers / len(markers):6.1f}% {strip_area:9.1f} {100 * strip_markers / strip_area:10.1f} {strip_density:7.1f} %")

# Profile the spine in columns
spine_box = regions["spine"][0]
width = 10.0
columns = int((spine_box[2] - spine_box[0]) / width + 0.999)
column_markers = collections.Counter()
for _, _, mx0, my0, mx1, my1, _ in markers:
    x, y = (mx0 + mx1) / 2, (my0 + my1) / 2
    if inside(spine_box, x, y):
        column_markers[int((x - spine_box[0]) // width)] += 1
print()
print(f"spine in {width:g} um columns")
print(f"  {'x from':>7s} {'markers':>8s} {'per 100um2':>10s} {'density':>8s}")
for column in range(columns):
    low = spine_box[0] + column * width
    box = (low, spine_box[1], min(low + width, spine_box[2]), spine_box[3])
    box_area = (box[2] - box[0]) * (box[3] - box[1])
    used = sum(overlap(cell, box) for _, master, cell in instances if not physical.match(master))
    print(f"  {low:7.1f} {column_markers[column]:8d} {100 * column_markers[column] / box_area:10.1f} {100 * used / box_area:7.1f} %")

layer_order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
kind_order = sorted({marker[0] for marker in markers})
print()
print("markers by region and layer")
print(f"  {'region':14s} " + " ".join(f"{layer:>6s}" for layer in layer_order))
for name in regions:
    print(f"  {name:14s} " + " ".join(f"{layers_by_region[name][layer]:6d}" for layer in layer_order))
print()
print("markers by region and type")
print(f"  {'region':14s} " + " ".join(f"{kind[:10]:>10s}" for kind in kind_order))
for name in regions:
    print(f"  {name:14s} " + " ".join(f"{kinds_by_region[name][kind]:10d}" for kind in kind_order))

# Index the cells on a 2 um grid
step = 2.0
grid = collections.defaultdict(list)
for index, (_, _, box) in enumerate(instances):
    for column in range(int(box[0] // step), int(box[2] // step) + 1):
        for row in range(int(box[1] // step), int(box[3] // step) + 1):
            grid[(column, row)].append(index)

# Find the cells under each marker
hits = collections.Counter()
spine_hits = collections.Counter()
alone = 0
for _, _, mx0, my0, mx1, my1, _ in markers:
    in_spine = region_of(regions, (mx0 + mx1) / 2, (my0 + my1) / 2) == "spine"
    found = set()
    for column in range(int(mx0 // step), int(mx1 // step) + 1):
        for row in range(int(my0 // step), int(my1 // step) + 1):
            for index in grid.get((column, row), ()):
                box = instances[index][2]
                if box[0] <= mx1 and mx0 <= box[2] and box[1] <= my1 and my0 <= box[3]:
                    found.add(index)
    if not found:
        alone += 1
    for index in found:
        hits[instances[index][1]] += 1
        if in_spine:
            spine_hits[instances[index][1]] += 1
population = collections.Counter(master for _, master, _ in instances)
spine_population = collections.Counter(
    master for _, master, box in instances if region_of(regions, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2) == "spine")
print()
print(f"markers over no standard cell: {alone}")
print(f"masters by markers per thousand instances (at least {args.least} instances)")
print(f"  {'master':28s} {'instances':>9s} {'markers':>8s} {'per 1000':>9s}")
ranked = sorted((master for master in population if population[master] >= args.least),
                key=lambda master: hits[master] / population[master], reverse=True)
for master in ranked[:args.top]:
    print(f"  {master:28s} {population[master]:9d} {hits[master]:8d} {1000 * hits[master] / population[master]:9.0f}")
print("masters by markers touched")
for master, count in hits.most_common(args.top):
    print(f"  {master:28s} {population[master]:9d} {count:8d} {1000 * count / population[master]:9.0f}")

print()
print("masters under the spine's markers")
print(f"  {'master':28s} {'in spine':>9s} {'markers':>8s} {'per 1000':>9s}")
for master, count in spine_hits.most_common(args.top):
    rate = f"{1000 * count / spine_population[master]:9.0f}" if spine_population[master] else "        -"
    print(f"  {master:28s} {spine_population[master]:9d} {count:8d} {rate}")

# Read the router's pin-access summary
if args.log:
    summary = {}
    with open(args.log) as log:
        text = log.read()
    start = text.find("DRT-0165")
    end = text.find("DRT-0166", start)
    if start < 0 or end < 0:
        fail(f"no pin-access summary (DRT-0165 to DRT-0166) in {args.log}")
    for line in text[start:end].splitlines():
        match = re.match(r"#(\w+)\s*=\s*(\d+)", line.strip())
        if match:
            summary[match.group(1)] = int(match.group(2))
    if "stdCellPinNoAp" not in summary:
        fail(f"the pin-access summary in {args.log} has no stdCellPinNoAp line")
    print()
    print("router pin-access summary")
    for key, value in summary.items():
        print(f"  {key:24s} {value}")
