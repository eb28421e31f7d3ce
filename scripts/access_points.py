# Pin access points by region and master
import argparse
import collections
import ctypes
import os
import sys

# odb comes with openroad's own Python, so run this as
# openroad -no_init -no_splash -exit -python scripts/access_points.py DB
import odb

from regions import RegionError, micron_box, read_layout, region_of

parser = argparse.ArgumentParser()
parser.add_argument("database", help="a database on which pin_access has run (5_1_grt.odb or later)")
parser.add_argument("--region", nargs="+", action="extend", metavar="NAME",
                    help="regions to list by master (default every region with cells)")
parser.add_argument("--top", type=int, default=25, help="masters to list, by instances in the spine")
parser.add_argument("--below", type=int, default=2, help="list every master with a pin that has fewer points than this")
args = parser.parse_args()


def fail(message):
    sys.exit(f"access_points: {message}")


# Open the layout
if not os.path.isfile(args.database):
    fail(f"no file {args.database}")
try:
    database, block, core_box, regions = read_layout(odb, args.database)
except RegionError as error:
    fail(str(error))
scale = block.getDefUnits()
print(f"access_points: {args.database}, core {core_box}")
names = list(regions) + ["outside core"]
for name in args.region or []:
    if name not in names:
        fail(f"no region {name!r}; the regions are " + ", ".join(names))


# Read each pin's access points by pin-access class
# dbMPin.getPinAccess() and dbITerm.getAccessPoints() reach Python only as
# opaque SWIG pointers (a vector of vectors and a map), so the vectors are
# read in place with ctypes, in libstdc++'s layout of three pointers. Every
# preferred point must then turn up in its pin's class, which checks the
# reading. Handles are disowned because SWIG has no destructor for them.
def read_vector(address, size):
    start, finish, _ = (ctypes.c_void_p * 3).from_address(address)
    return range(start or 0, finish or 0, size)


def read_classes(mterm):
    classes = []
    for mpin in mterm.getMPins():
        handle = mpin.getPinAccess()
        handle.disown()
        for index, inner in enumerate(read_vector(int(handle), 24)):
            points = {ctypes.c_void_p.from_address(item).value for item in read_vector(inner, 8)}
            if index == len(classes):
                classes.append(set())
            classes[index] |= points
    return classes


classes_by_pin = {}


def access_points(iterm, index):
    mterm = iterm.getMTerm()
    key = (mterm.getMaster().getName(), mterm.getName())
    if key not in classes_by_pin:
        classes_by_pin[key] = read_classes(mterm)
    classes = classes_by_pin[key]
    points = classes[index] if 0 <= index < len(classes) else set()
    preferred = iterm.getPrefAccessPoints()
    for point in preferred:
        if int(point.this) not in points:
            fail(f"the preferred access point of {iterm.getInst().getName()}/{mterm.getName()} is not in "
                 f"class {index} of {key[0]}, so the access point lists were not read correctly")
    return len(points), bool(preferred)


# Count access points pin by pin
print("access_points: counting access points")
Tally = collections.namedtuple("Tally", "instances pins points least bins")
cells = collections.defaultdict(collections.Counter)
pins = collections.defaultdict(list)
pin_counts = collections.defaultdict(list)
missing = []
unconnected = 0
supply_tied = 0
unplaced = 0
without_preferred = 0
access_classes = set()
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        continue
    signal_iterms = []
    for iterm in instance.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None:
            unconnected += 1
            continue
        if net.getSigType() in ("POWER", "GROUND"):
            supply_tied += 1
            continue
        signal_iterms.append(iterm)
    if not signal_iterms:
        continue
    if not instance.isPlaced():
        unplaced += 1
        continue
    box = micron_box(instance.getBBox(), scale)
    region = region_of(regions, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    key = (region, master.getName())
    cells[region][master.getName()] += 1
    access_classes.add((master.getName(), instance.getPinAccessIdx()))
    for iterm in signal_iterms:
        count, preferred = access_points(iterm, instance.getPinAccessIdx())
        pins[key].append(count)
        pin_counts[(master.getName(), iterm.getMTerm().getName())].append(count)
        if count == 0:
            missing.append((instance.getName(), iterm.getMTerm().getName(), master.getName(), region, box,
                            instance.getPinAccessIdx()))
        if not preferred:
            without_preferred += 1
all_counts = [count for counts in pins.values() for count in counts]
if not all_counts:
    fail(f"no connected signal pins on placed standard cells in {args.database} ({unplaced} cells unplaced)")
if not sum(all_counts):
    fail(f"{args.database} holds no access points; pin_access has not run on it")
print(f"access_points: {sum(sum(counter.values()) for counter in cells.values())} cells, "
      f"{len(all_counts)} connected signal pins, {len(access_classes)} pin-access classes")
print(f"access_points: skipped {unconnected} unconnected pins, {supply_tied} pins on supply nets, "
      f"{unplaced} unplaced cells")


def tally(counts, instances):
    bins = [0, 0, 0, 0]
    for count in counts:
        bins[min(count, 3)] += 1
    return Tally(instances, len(counts), sum(counts), min(counts) if counts else None, bins)


def row(label, entry, width):
    if not entry.pins:
        return f"  {label:{width}s} {entry.instances:9d} {entry.pins:7d} {'-':>5s} {'-':>6s}"
    return (f"  {label:{width}s} {entry.instances:9d} {entry.pins:7d} {entry.least:5d} {entry.points / entry.pins:6.2f} "
            + " ".join(f"{count:6d}" for count in entry.bins))


def header(label, width):
    return (f"  {label:{width}s} {'instances':>9s} {'pins':>7s} {'min':>5s} {'mean':>6s} "
            f"{'0':>6s} {'1':>6s} {'2':>6s} {'3+':>6s}")


# Sum by region
print()
print("access points per signal pin by region (cells with signal pins, by their centre)")
print(header("region", 14))
for name in names:
    counts = [count for (region, _), values in pins.items() if region == name for count in values]
    if name not in cells and name not in regions:
        continue
    print(row(name, tally(counts, sum(cells[name].values())), 14))
everything = tally(all_counts, sum(sum(counter.values()) for counter in cells.values()))
print(row("whole design", everything, 14))

# Pick the masters to list
chosen = [master for master, _ in cells["spine"].most_common(args.top)]
sparse = sorted({master for (master, _), counts in pin_counts.items() if min(counts) < args.below})
for master in sparse:
    if master not in chosen:
        chosen.append(master)
print()
print(f"access_points: listing the top {args.top} masters of the spine and {len(sparse)} masters "
      f"with a pin below {args.below} points")

# List by region and master
for name in args.region or [name for name in names if cells.get(name)]:
    print()
    print(f"{name}: access points per signal pin by master")
    if not cells.get(name):
        print("  no standard cells with signal pins")
        continue
    print(header("master", 28))
    for master in sorted(chosen, key=lambda master: -cells[name][master]):
        if cells[name][master]:
            print(row(master, tally(pins[(name, master)], cells[name][master]), 28))
    others = [count for (region, master), values in pins.items()
              if region == name and master not in chosen for count in values]
    if others:
        instances = sum(count for master, count in cells[name].items() if master not in chosen)
        print(row("other masters", tally(others, instances), 28))
    print(row("all masters", tally([count for (region, _), values in pins.items() if region == name for count in values],
                                   sum(cells[name].values())), 28))

# List the whole design by master
print()
print("whole design: access points per signal pin by master")
print(header("master", 28))
design_cells = collections.Counter()
for counter in cells.values():
    design_cells.update(counter)
for master in sorted(chosen, key=lambda master: -design_cells[master]):
    counts = [count for (_, name), values in pins.items() if name == master for count in values]
    print(row(master, tally(counts, design_cells[master]), 28))
print(row("all masters", everything, 28))

# List the sparsest pins
least = min(all_counts)
print()
print(f"pins with fewer than {args.below} access points, and pins at the fewest ({least}), by master and pin")
print(f"  {'master':28s} {'pin':6s} {'pins':>7s} {'min':>5s} {'mean':>6s} {'0':>6s} {'1':>6s}")
for (master, pin), counts in sorted(pin_counts.items()):
    if min(counts) < args.below or min(counts) == least:
        print(f"  {master:28s} {pin:6s} {len(counts):7d} {min(counts):5d} {sum(counts) / len(counts):6.2f} "
              f"{counts.count(0):6d} {counts.count(1):6d}")

# Name the pins without a point
# Class -1 marks a cell that pin_access never gave a class.
print()
print(f"pins without an access point: {len(missing)}")
for instance, pin, master, region, box, index in sorted(missing):
    print(f"  {instance}/{pin}  {master}  {region}  ({box[0]:.3f}, {box[1]:.3f})  class {index}")
print(f"pins without a preferred access point: {without_preferred}")
print(f"access_points: {everything.pins} pins, {everything.points} access points, "
      f"min {everything.least}, mean {everything.points / everything.pins:.2f}")
