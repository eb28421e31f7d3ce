# Spine cut demand and track supply
import argparse
import collections
import os
import re
import sys

# odb comes with openroad's own Python, so run this as
# openroad -no_init -no_splash -exit -python scripts/spine_cuts.py DB
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", help="a placed database (4_cts.odb)")
parser.add_argument("--guides", help="a globally routed database (5_1_grt.odb), for guide crossings by layer")
parser.add_argument("--markers", help="the detailed router's -output_drc report, to class the nets under the spine's markers")
parser.add_argument("--reserve", default="M2 0.30 M3 0.15 M4 0.0 M5 0.0 M6 0.0 M7 0.0",
                    help="global-route reserve by layer")
parser.add_argument("--largest", type=int, default=400, help="pins above which a net gets a trunk, not a spanning tree")
args = parser.parse_args()


def fail(message):
    sys.exit(f"spine_cuts: {message}")


def read_block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    print(f"spine_cuts: read {path}")
    return database, database.getChip().getBlock()


database, block = read_block(args.database)
tech = database.getTech()
scale = block.getDefUnits()
core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = (value / scale for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))

# Derive the spine and channels from the banks
banks = []
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        box = instance.getBBox()
        banks.append((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale,
                      instance.getMaster().getName()))
macros = list(banks)
banks = sorted((box for box in banks if box[4].startswith("fakeram")), key=lambda box: (-box[1], box[0]))
if len(banks) != 8:
    fail(f"expected 8 banks, found {len(banks)}")
row_a, row_b = sorted(banks[:4]), sorted(banks[4:])
spine_south, spine_north = row_b[0][3], row_a[0][1]
spine_west = row_a[0][0]
channel_0 = (row_a[0][2] + row_a[1][0]) / 2
pair_gap = (row_a[1][2] + row_a[2][0]) / 2
channel_1 = (row_a[2][2] + row_a[3][0]) / 2
print(f"spine_cuts: spine y {spine_south:.3f} to {spine_north:.3f}, from x {spine_west:.3f}")

# Cuts: name, direction of the cut line, position, span
cuts = [
    ("west strip edge", "V", spine_west, (spine_south, spine_north)),
    ("channel 0 centre", "V", channel_0, (spine_south, spine_north)),
    ("pair gap", "V", pair_gap, (spine_south, spine_north)),
    ("channel 1 centre", "V", channel_1, (spine_south, spine_north)),
    ("spine north edge", "H", spine_north, (core_x0, core_x1)),
    ("spine south edge", "H", spine_south, (core_x0, core_x1)),
]
for name, direction, position, span in cuts:
    print(f"  {name:18s} {'x' if direction == 'V' else 'y'} = {position:.3f}, over {span[0]:.3f} to {span[1]:.3f}")

# Label cells by the hierarchy they belong to
domains = [
    ("W", r"u_spine\.port\\?\[\d+\\?\]\.u_window\."),
    ("A", r"u_spine\.u_age_matrix\."),
    ("S", r"u_spine\.pair.*\.u_bank_ctrl\.u_sram\."),
    ("B", r"u_spine\.pair.*\.u_bank_ctrl\."),
    ("R", r"u_spine\.output_port\\?\[\d+\\?\]\.u_port_return\."),
    ("Q", r"u_spine\."),
    ("C", r"u_core\d\."),
    ("X", r"u_axi\."),
    ("G", r"u_config\."),
    ("Z", r"u_reset_"),
]
domains = [(label, re.compile(pattern)) for label, pattern in domains]
sequential = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def domain_of(name):
    for label, pattern in domains:
        if pattern.match(name):
            return label
    return "O"


# Ports count as the band or strip they enter
def port_domain(name):
    if re.match(r"core\d_", name):
        return "C"
    if name.startswith("axi_"):
        return "X"
    if name.startswith("scan"):
        return "T"
    return "P"


# Collect pins, drivers and loads
nets = {}
starts = {}
ends = {}
comb_inputs = collections.defaultdict(list)
comb_outputs = collections.defaultdict(list)
net_loads = collections.defaultdict(list)
net_driver = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    name = net.getName()
    points = []
    start = set()
    end = set()
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        points.append((x / scale, y / scale))
        instance = iterm.getInst()
        master = instance.getMaster()
        mterm = iterm.getMTerm()
        boundary = master.isBlock() or sequential.match(master.getName())
        if iterm.isOutputSignal():
            net_driver[name] = instance.getName()
            if boundary:
                start.add(domain_of(instance.getName()))
            else:
                comb_outputs[instance.getName()].append(name)
        else:
            clock_pin = mterm.getSigType() == "CLOCK" or (master.isBlock() and mterm.getName() == "clk")
            if clock_pin:
                end.add("K")
            elif mterm.getName() in ("SI", "SE"):
                end.add("T")
            elif boundary:
                end.add(domain_of(instance.getName()))
            else:
                comb_inputs[instance.getName()].append(name)
                net_loads[name].append(instance.getName())
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale))
        if bterm.getIoType() == "INPUT":
            start.add(port_domain(bterm.getName()))
        else:
            end.add(port_domain(bterm.getName()))
    if len(points) < 2:
        continue
    nets[name] = points
    starts[name] = start
    ends[name] = end
print(f"spine_cuts: {len(nets)} signal nets with two or more pins")

# Spread start labels forward through combinational cells
fan_in = {name: set(labels) for name, labels in starts.items()}
work = collections.deque(comb_outputs)
while work:
    instance = work.popleft()
    labels = set()
    for name in comb_inputs.get(instance, ()):
        labels |= fan_in.get(name, set())
    for name in comb_outputs[instance]:
        if name in fan_in and not labels <= fan_in[name]:
            fan_in[name] |= labels
            work.extend(net_loads[name])

# Spread end labels back through combinational cells
fan_out = {name: set(labels) for name, labels in ends.items()}
work = collections.deque(comb_outputs)
while work:
    instance = work.popleft()
    labels = set()
    for name in comb_outputs[instance]:
        labels |= fan_out.get(name, set())
    for name in comb_inputs.get(instance, ()):
        if name in fan_out and not labels <= fan_out[name]:
            fan_out[name] |= labels
            driver = net_driver.get(name)
            if driver in comb_outputs:
                work.append(driver)

clock_name = re.compile(r"(clknet|clock_delay_net|delaynet|memory_clock|gated_clk|^clk)")
classes = ["clock", "return crossbar", "request crossbar", "window and age-matrix control",
           "core/AXI into windows", "port return to core/AXI", "bank controller local", "scan", "other"]


def class_of(name):
    fi, fo = fan_in.get(name, set()), fan_out.get(name, set())
    if "K" in fo or clock_name.search(name):
        return "clock"
    if fi & {"B", "S"} and "R" in fo:
        return "return crossbar"
    if "W" in fi and fo & {"B", "S"} and not fo & {"W", "A"}:
        return "request crossbar"
    if "A" in fi | fo or (fi & {"W", "B", "Q"} and fo & {"W", "Q"}):
        return "window and age-matrix control"
    if fi & {"C", "X"} and "W" in fo:
        return "core/AXI into windows"
    if "R" in fi and fo & {"C", "X"}:
        return "port return to core/AXI"
    if fi and fo and fi <= {"B", "S", "G", "Z", "P"} and fo <= {"B", "S"}:
        return "bank controller local"
    if fo <= {"T"} and fo:
        return "scan"
    return "other"


net_class = {name: class_of(name) for name in nets}
print("spine_cuts: nets by class")
for name, count in collections.Counter(net_class.values()).most_common():
    print(f"  {name:32s} {count:7d}")


# Build a rectilinear spanning tree, or a trunk for very large nets
def tree(points):
    if len(points) > args.largest:
        return None
    linked = [False] * len(points)
    distance = [float("inf")] * len(points)
    parent = [0] * len(points)
    distance[0] = 0.0
    edges = []
    for _ in range(len(points)):
        best = min((index for index in range(len(points)) if not linked[index]), key=lambda index: distance[index])
        linked[best] = True
        if best:
            edges.append((points[parent[best]], points[best]))
        bx, by = points[best]
        for index, (x, y) in enumerate(points):
            if not linked[index]:
                length = abs(x - bx) + abs(y - by)
                if length < distance[index]:
                    distance[index] = length
                    parent[index] = best
    return edges


# Count crossings by bounding box and by tree
box_count = {cut[0]: collections.Counter() for cut in cuts}
tree_count = {cut[0]: collections.Counter() for cut in cuts}
for name, points in nets.items():
    kind = net_class[name]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    edges = tree(points)
    for cut, direction, position, (low, high) in cuts:
        if direction == "V":
            if min(xs) < position < max(xs) and max(ys) > low and min(ys) < high:
                box_count[cut][kind] += 1
                if edges is None:
                    tree_count[cut][kind] += 1
            if edges:
                for (ax, ay), (bx, by) in edges:
                    if min(ax, bx) < position < max(ax, bx):
                        tree_count[cut][kind] += 0.5 * (low <= ay <= high) + 0.5 * (low <= by <= high)
        else:
            if min(ys) < position < max(ys):
                box_count[cut][kind] += 1
                if edges is None:
                    tree_count[cut][kind] += 1
            if edges:
                for (ax, ay), (bx, by) in edges:
                    if min(ay, by) < position < max(ay, by):
                        tree_count[cut][kind] += 1

print()
print("nets across each cut by pin bounding box (B) and wires by spanning tree (T)")
print(f"  {'class':32s} " + " ".join(f"{cut[0][:16]:>16s}" for cut in cuts))
for kind in classes:
    print(f"  {kind:32s} " + " ".join(f"{box_count[cut[0]][kind]:7d} {tree_count[cut[0]][kind]:8.0f}" for cut in cuts))
print(f"  {'total':32s} " + " ".join(
    f"{sum(box_count[cut[0]].values()):7d} {sum(tree_count[cut[0]].values()):8.0f}" for cut in cuts))


# Count supply tracks across each cut
reserve = dict(zip(args.reserve.split()[0::2], (float(value) for value in args.reserve.split()[1::2])))
power_shapes = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.isVia():
                continue
            power_shapes[shape.getTechLayer().getName()].append(
                (shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale))
blocked_by_macros = {"M1", "M2", "M3", "M4"}
free_tracks = {}


def supply(layer_name, direction, position, low, high, probe):
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        fail(f"no track grid on {layer_name}")
    tracks = grid.getGridY() if direction == "V" else grid.getGridX()
    tracks = [value / scale for value in tracks if low < value / scale < high]
    if not tracks:
        fail(f"no {layer_name} tracks between {low:.3f} and {high:.3f}")
    clearance = (layer.getWidth() / 2 + layer.getSpacing()) / scale
    shapes = power_shapes.get(layer_name, [])
    free = []
    for track in tracks:
        if direction == "V":
            hit = any(box[0] <= probe <= box[2] and box[1] - clearance < track < box[3] + clearance for box in shapes)
        else:
            hit = any(box[1] <= probe <= box[3] and box[0] - clearance < track < box[2] + clearance for box in shapes)
        if not hit and layer_name in blocked_by_macros:
            if direction == "V":
                hit = any(box[0] <= probe <= box[2] and box[1] <= track <= box[3] for box in macros)
            else:
                hit = any(box[1] <= probe <= box[3] and box[0] <= track <= box[2] for box in macros)
        if not hit:
            free.append(track)
    free_tracks[(layer_name, direction, position)] = free
    return len(tracks), len(free), len(free) * (1 - reserve.get(layer_name, 0.0))


# Split the spine's edges at the banks, since M1 to M4 pass only between them
segments = [("west strip", core_x0, row_a[0][0])]
for index, bank in enumerate(row_a):
    segments.append((f"bank column {index}", bank[0], bank[2]))
    if index < 3:
        segments.append((["channel 0", "pair gap", "channel 1"][index], bank[2], row_a[index + 1][0]))
segments.append(("east edge", row_a[3][2], core_x1))


def segment_of(x):
    for name, low, high in segments:
        if low <= x < high:
            return name
    return segments[-1][0]


# Probe the north edge just inside bank row A and the south edge just inside row B
crossing = {"V": ["M2", "M4", "M6"], "H": ["M3", "M5", "M7"]}
capacity = {}
print()
print("tracks across each cut: on the grid, clear of straps, rails and macros, after the reserve")
for cut, direction, position, (low, high) in cuts:
    if direction == "V":
        probe = position
    else:
        probe = position + 0.5 if position == spine_north else position - 0.5
    for layer_name in crossing[direction]:
        capacity[(cut, layer_name)] = supply(layer_name, direction, position, low, high, probe)
        grid_tracks, free, usable = capacity[(cut, layer_name)]
        print(f"  {cut:18s} {layer_name}  {grid_tracks:6d} {free:6d} {usable:8.0f}")

# Place each class by its drivers
def region_of(x, y):
    if x < spine_west:
        return "west strip"
    if spine_south <= y < spine_north:
        return "spine"
    if y >= row_a[0][3]:
        return "north band"
    if y < row_b[0][1]:
        return "south band"
    row = "A" if y >= spine_north else "B"
    segment = segment_of(x)
    if segment.startswith("channel") or segment == "pair gap":
        return f"{segment} {row}"
    return "other"


placed = collections.defaultdict(collections.Counter)
for net in block.getNets():
    kind = net_class.get(net.getName())
    if kind is None:
        continue
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            box = iterm.getInst().getBBox()
            placed[kind][region_of((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)] += 1
places = ["spine", "west strip", "north band", "south band", "channel 0 A", "channel 1 A", "channel 0 B", "channel 1 B",
          "pair gap A", "pair gap B", "other"]
registers = collections.defaultdict(collections.Counter)
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or not sequential.match(master.getName()):
        continue
    box = instance.getBBox()
    registers[domain_of(instance.getName())][region_of((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)] += 1
print()
print("registers and clock gates by hierarchy and region")
for label, _ in domains + [("O", None)]:
    if registers[label]:
        print(f"  {label}  " + " ".join(f"{place[:11]:>11s} {registers[label][place]:5d}" for place in places if registers[label][place]))

print()
print("drivers of each class by region")
print(f"  {'class':32s} " + " ".join(f"{place[:11]:>11s}" for place in places))
for kind in classes:
    print(f"  {kind:32s} " + " ".join(f"{placed[kind][place]:11d}" for place in places))

# Class the nets under the markers by region
if args.markers:
    box_pattern = re.compile(r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
    by_class = collections.defaultdict(collections.Counter)
    everywhere = collections.Counter()
    sources = []
    with open(args.markers) as report:
        for line in report:
            match = re.match(r"\s*srcs:(.*)$", line)
            if match:
                sources = [source[4:] for source in match.group(1).split() if source.startswith("net:")]
                continue
            match = box_pattern.match(line)
            if not match:
                if line.strip() and not line.startswith("violation type:"):
                    fail(f"line not understood in {args.markers}: {line.rstrip()}")
                continue
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            place = region_of(x, y)
            for source in sources:
                kind = "power" if source in ("VDD", "VSS") else net_class.get(source, "unknown")
                everywhere[kind] += 1
                by_class[kind][place] += 1
            sources = []
    if not everywhere:
        fail(f"no marker nets read from {args.markers}")
    print()
    print("nets named by the markers, by class and region (a marker names one or two nets)")
    population = collections.Counter(net_class.values())
    print(f"  {'class':32s} {'nets':>6s} {'die':>6s} " + " ".join(f"{place[:11]:>11s}" for place in places))
    for kind, count in everywhere.most_common():
        print(f"  {kind:32s} {population.get(kind, 0):6d} {count:6d} " + " ".join(f"{by_class[kind][place]:11d}" for place in places))

# Count guide crossings by layer
guide_count = collections.defaultdict(collections.Counter)
segment_guides = collections.defaultdict(collections.Counter)
spine_use = collections.Counter()
if args.guides:
    del database
    database, block = read_block(args.guides)
    tech = database.getTech()
    guides = 0

    # Snap each cut to a gcell boundary, so that a guide counts only when it spans both sides
    cell_grid = block.getGCellGrid()
    boundaries_x = [value / scale for value in cell_grid.getGridX()]
    boundaries_y = [value / scale for value in cell_grid.getGridY()]
    cell_size = cell_grid.getGridX()[1] - cell_grid.getGridX()[0]
    snapped = {}
    for cut, direction, position, _ in cuts:
        boundaries = boundaries_x if direction == "V" else boundaries_y
        snapped[cut] = min(boundaries, key=lambda value: abs(value - position))
        print(f"  {cut:18s} guides counted at {snapped[cut]:.3f}")
    for net in block.getNets():
        for guide in net.getGuides():
            guides += 1
            layer_name = guide.getLayer().getName()
            box = guide.getBox()
            gx0, gy0, gx1, gy1 = box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale
            # Keep single-gcell guides apart, since they mostly stand for pin access
            single = box.dx() <= cell_size and box.dy() <= cell_size
            if layer_name in crossing["V"]:
                if spine_south <= (gy0 + gy1) / 2 < spine_north:
                    spine_use[(layer_name, single)] += max(0.0, min(gx1, core_x1) - max(gx0, spine_west))
            elif layer_name in crossing["H"]:
                if spine_west <= (gx0 + gx1) / 2:
                    spine_use[(layer_name, single)] += max(0.0, min(gy1, spine_north) - max(gy0, spine_south))
            for cut, direction, _, (low, high) in cuts:
                position = snapped[cut]
                if direction == "V" and gx0 < position < gx1 and gy1 > low and gy0 < high:
                    guide_count[cut][layer_name] += 1
                if direction == "H" and gy0 < position < gy1 and gx1 > low and gx0 < high:
                    guide_count[cut][layer_name] += 1
                    segment_guides[cut][(segment_of((gx0 + gx1) / 2), layer_name)] += 1
    if not guides:
        fail(f"no route guides in {args.guides}")
    print(f"spine_cuts: {guides} guides read")

# Compare demand with supply
print()
print("demand over supply by cut (supply after rails, straps, macros and reserve)")
print(f"  {'cut':18s} {'layers':10s} {'supply':>7s} {'nets B':>7s} {'B/S':>6s} {'wires T':>8s} {'T/S':>6s} {'guides':>7s} {'G/S':>6s}")
for cut, direction, position, _ in cuts:
    usable = sum(capacity[(cut, layer_name)][2] for layer_name in crossing[direction])
    nets_across = sum(box_count[cut].values())
    wires_across = sum(tree_count[cut].values())
    guides_across = sum(guide_count[cut][layer_name] for layer_name in crossing[direction])
    guide_columns = f"{guides_across:7d} {guides_across / usable:6.2f}" if args.guides else f"{'-':>7s} {'-':>6s}"
    print(f"  {cut:18s} {'/'.join(crossing[direction]):10s} {usable:7.0f} {nets_across:7d} {nets_across / usable:6.2f} "
          f"{wires_across:8.0f} {wires_across / usable:6.2f} {guide_columns}")
if args.guides:
    print()
    print("guides across each cut by layer, against the layer's usable tracks")
    for cut, direction, _, _ in cuts:
        print(f"  {cut:18s} " + "  ".join(
            f"{layer_name} {guide_count[cut][layer_name]}/{capacity[(cut, layer_name)][2]:.0f}" for layer_name in crossing[direction]))

# Compare guide length in the spine with its track length
if args.guides:
    print()
    print("guide length in the spine over usable track length, by layer")
    print(f"  gcell {cell_size / scale:.3f} um")
    middle = (spine_south + spine_north) / 2
    for layer_name in crossing["V"] + crossing["H"]:
        if layer_name in crossing["V"]:
            _, _, usable = capacity[("channel 0 centre", layer_name)]
            length = core_x1 - spine_west
        else:
            _, _, usable = supply(layer_name, "H", middle, spine_west, core_x1, middle)
            length = spine_north - spine_south
        longer, single = spine_use[(layer_name, False)], spine_use[(layer_name, True)]
        print(f"  {layer_name}  {longer:9.0f} um in longer guides, {single:8.0f} um in single-gcell ones, of {usable * length:9.0f} um: "
              f"{100 * longer / (usable * length):5.1f} %, {100 * (longer + single) / (usable * length):5.1f} % with both")

# Compare the spine's edges segment by segment
if args.guides:
    print()
    print("guides over usable tracks along the spine's edges, by segment and layer")
    for cut, direction, position, _ in cuts:
        if direction != "H":
            continue
        print(f"  {cut}")
        for segment, low, high in segments:
            cells = []
            for layer_name in crossing["H"]:
                free = [track for track in free_tracks[(layer_name, "H", position)] if segment_of(track) == segment]
                usable = len(free) * (1 - reserve.get(layer_name, 0.0))
                demand = segment_guides[cut][(segment, layer_name)]
                ratio = f"{demand / usable:5.2f}" if usable else "  -  "
                cells.append(f"{layer_name} {demand:5d}/{usable:5.0f} {ratio}")
            print(f"    {segment:14s} {high - low:6.2f} um  " + "   ".join(cells))
