# Access points that move between two router sessions
#
# Compares the pin access saved in two databases of one layout: the routed
# database (the route's own session) against the ECO's placed database once
# pin_access has run on it, or two sessions of scripts/ndr_pin_access.tcl
# with the clock nets' non-default rules kept and taken off. For every
# connected signal pin of a placed standard cell in both it reads the pin's
# access points and counts the pins whose preferred point in the first,
# where the route connects its wire, is not an access point in the second,
# split by whether the cell itself changed. With --pin it lists one pin's
# points in both, with the edges of the router's 7-gcell windows at each
# window offset near it. Run with openroad's own Python:
#   openroad -no_init -no_splash -exit -python scripts/access_point_shift.py \
#       FIRST.odb SECOND.odb [--pin INSTANCE/PIN]
import argparse
import collections
import ctypes
import os
import sys

import odb

import odb_files

parser = argparse.ArgumentParser()
parser.add_argument("keep", help="the first database (the routed one)")
parser.add_argument("drop", help="the second database")
parser.add_argument("--pin", help="INSTANCE/PIN to list")
parser.add_argument("--top", type=int, default=15, help="masters to list")
parser.add_argument("--unwire", metavar="FILE",
                    help="write the pins of unchanged cells whose routed wire lands on an access point of the "
                         "first database that the second does not have, one INSTANCE/PIN NET a line")
args = parser.parse_args()


def fail(message):
    sys.exit(f"access_point_shift: {message}")


def open_block(path):
    return odb_files.open_block(path, "access_point_shift")


# dbMPin.getPinAccess() reaches Python only as an opaque pointer to a
# vector of vectors, read in place with ctypes in libstdc++'s layout of
# three pointers (as scripts/access_points.py does). The points in it are
# read in place too: the offsets of an access point's coordinates and
# layer id in the object are found on the pins' preferred points, whose
# fields the API gives, and must hold for every one of them.
def read_vector(address, size):
    start, finish, _ = (ctypes.c_void_p * 3).from_address(address)
    return range(start or 0, finish or 0, size)


def find_offsets(block, label):
    samples = []
    for instance in block.getInsts():
        for iterm in instance.getITerms():
            for point in iterm.getPrefAccessPoints():
                samples.append((int(point.this), point.getPoint()[0], point.getPoint()[1], point.getLayer().getId()))
        if len(samples) >= 2000:
            break
    if not samples:
        fail(f"{label} holds no preferred access points; pin_access has not run on it")

    def holds(offset, value_of):
        return all(ctypes.c_int32.from_address(address + offset).value == value_of(sample)
                   for sample in samples for address in [sample[0]])

    for xy in range(0, 64, 4):
        if holds(xy, lambda s: s[1]) and holds(xy + 4, lambda s: s[2]):
            for layer in range(xy + 8, xy + 32, 4):
                if holds(layer, lambda s: s[3]):
                    return xy, layer
    fail(f"the fields of an access point in {label} were not found where expected, "
         f"so the access point lists cannot be read")


class Layout:
    def __init__(self, path):
        self.path = path
        self.database, self.block = open_block(path)
        self.xy, self.layer = find_offsets(self.block, path)
        tech = self.database.getTech()
        self.layers = {layer.getId(): layer.getName() for layer in tech.getLayers()}
        self.classes = {}

    def read_point(self, address):
        x = ctypes.c_int32.from_address(address + self.xy).value
        y = ctypes.c_int32.from_address(address + self.xy + 4).value
        layer = ctypes.c_uint32.from_address(address + self.layer).value
        if layer not in self.layers:
            fail(f"an access point in {self.path} names layer id {layer}, which the technology does not have")
        return x, y, self.layers[layer]

    def class_points(self, mterm, index):
        key = (mterm.getMaster().getName(), mterm.getName())
        if key not in self.classes:
            classes = []
            for mpin in mterm.getMPins():
                handle = mpin.getPinAccess()
                handle.disown()
                for position, inner in enumerate(read_vector(int(handle), 24)):
                    if position == len(classes):
                        classes.append(set())
                    for item in read_vector(inner, 8):
                        classes[position].add(self.read_point(ctypes.c_void_p.from_address(item).value))
            self.classes[key] = classes
        classes = self.classes[key]
        return classes[index] if 0 <= index < len(classes) else set()

    def pin_points(self, iterm):
        instance = iterm.getInst()
        x, y = instance.getOrigin()
        relative = self.class_points(iterm.getMTerm(), instance.getPinAccessIdx())
        preferred = set()
        for point in iterm.getPrefAccessPoints():
            own = (point.getPoint()[0], point.getPoint()[1], point.getLayer().getName())
            if own not in relative:
                fail(f"the preferred access point of {instance.getName()}/{iterm.getMTerm().getName()} in {self.path} "
                     f"is not in its class, so the access point lists were not read correctly")
            preferred.add((own[0] + x, own[1] + y, own[2]))
        return {(px + x, py + y, layer) for px, py, layer in relative}, preferred


def signal_iterms(block):
    for instance in block.getInsts():
        if instance.getMaster().isBlock() or not instance.isPlaced():
            continue
        for iterm in instance.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            yield iterm


keep = Layout(args.keep)
drop = Layout(args.drop)
scale = keep.block.getDefUnits()
ruled = {net.getName() for net in keep.block.getNets() if net.getNonDefaultRule() is not None}
ruled_after = sum(1 for net in drop.block.getNets() if net.getNonDefaultRule() is not None)
print(f"access_point_shift: {args.keep} ({len(ruled)} nets with a non-default rule) "
      f"against {args.drop} ({ruled_after} nets with a rule)")

# Count pins pin by pin
pins = 0
off = collections.Counter()
by_master = collections.Counter()
all_pins = collections.Counter()
no_points = 0
gone = 0
examples = []
lost = []
for iterm in signal_iterms(keep.block):
    instance = iterm.getInst()
    name = instance.getName()
    other = drop.block.findInst(name)
    if other is None:
        gone += 1
        continue
    other_iterm = other.findITerm(iterm.getMTerm().getName())
    if other_iterm is None:
        continue
    points, preferred = keep.pin_points(iterm)
    other_points, _ = drop.pin_points(other_iterm)
    pins += 1
    master = instance.getMaster().getName()
    all_pins[master] += 1
    changed = (other.getMaster().getName() != master or other.getOrigin() != instance.getOrigin()
               or other.getOrient() != instance.getOrient())
    has_rule = any(term.getNet() is not None and term.getNet().getName() in ruled for term in instance.getITerms())
    if not other_points:
        no_points += 1
    if not changed and points - other_points:
        lost.append((iterm, other_iterm, points, other_points))
    if preferred and not preferred & other_points:
        off["changed cell" if changed else "unchanged cell"] += 1
        off["with a ruled pin" if has_rule else "without a ruled pin"] += 1
        by_master[master] += 1
        if len(examples) < 5 and not changed:
            examples.append(f"{name}/{iterm.getMTerm().getName()}")
if pins == 0:
    fail(f"no connected signal pins of {args.keep} are in {args.drop}")
print(f"access_point_shift: {pins} connected signal pins in both ({gone} cells of the first are not in the second)")
print(f"access_point_shift: {sum(by_master.values())} pins whose preferred point in the first is not an access point "
      f"in the second: {off['unchanged cell']} on unchanged cells, {off['changed cell']} on changed ones; "
      f"{off['with a ruled pin']} on cells with a pin on a net with a rule in the first; "
      f"{no_points} pins without any point in the second")
print(f"  {'master':28s} {'pins off':>8s} {'pins':>7s}")
for master, count in by_master.most_common(args.top):
    print(f"  {master:28s} {count:8d} {all_pins[master]:7d}")
if examples:
    print("  for example " + ", ".join(examples))
print(f"access_point_shift: {len(lost)} pins of unchanged cells with an access point of the first "
      f"that the second does not have")


# The points of a net's wire: every path point, where its vias stand too
def wire_points(net):
    wire = net.getWire()
    if wire is None:
        return set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = set()
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            found.add((point[0], point[1]))
    return found


# The pins whose wire lands where the second has no access point
if args.unwire:
    listed = []
    unknown = 0
    for iterm, other_iterm, points, other_points in lost:
        net = other_iterm.getNet()
        ends = wire_points(net)
        if not ends:
            continue
        landing = {(x, y) for x, y, _ in points} & ends
        kept = {(x, y) for x, y, _ in other_points}
        if not landing:
            unknown += 1
            reason = "lands on no access point of the first"
        elif landing & kept:
            continue
        else:
            reason = "lands on a lost access point"
        listed.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} {net.getName()} {reason}")
    with open(args.unwire, "w") as stream:
        for line in listed:
            stream.write(line + "\n")
    print(f"access_point_shift: {len(listed)} pins written to {args.unwire} ({unknown} whose wire lands on no "
          f"access point of the first, the rest on a point that the second lost)")

# One pin in both
if args.pin:
    slash = args.pin.rfind("/")
    if slash <= 0:
        fail(f"{args.pin!r} is not INSTANCE/PIN")
    name, pin = args.pin[:slash].replace("\\", ""), args.pin[slash + 1:]
    found = [instance for instance in keep.block.getInsts() if instance.getName().replace("\\", "") == name]
    if not found:
        fail(f"no instance {name} in {args.keep}")
    instance = found[0]
    iterm = instance.findITerm(pin)
    if iterm is None:
        fail(f"{name} has no pin {pin}")
    other_iterm = drop.block.findInst(instance.getName()).findITerm(pin)
    print()
    box = instance.getBBox()
    print(f"{args.pin}: {instance.getMaster().getName()} at ({box.xMin() / scale:.3f}, {box.yMin() / scale:.3f}) "
          f"{instance.getOrient()}, class {instance.getPinAccessIdx()} with the rules, "
          f"{other_iterm.getInst().getPinAccessIdx()} without")
    for label, layout, term in (("with the rules", keep, iterm), ("without", drop, other_iterm)):
        points, preferred = layout.pin_points(term)
        shown = ", ".join(f"({x / scale:.3f}, {y / scale:.3f}) {layer}{' preferred' if (x, y, layer) in preferred else ''}"
                          for x, y, layer in sorted(points))
        print(f"  {label:15s} {len(points)} points: {shown}")
    # the router's windows are 7 gcells wide, shifted by the pass's offset
    grid = keep.block.getGCellGrid()
    if grid is None:
        fail(f"{args.keep} has no gcell grid")
    xs = list(grid.getGridX())
    ys = list(grid.getGridY())
    if len(xs) < 2 or len(ys) < 2:
        fail("the gcell grid has fewer than two lines")
    step_x, step_y = xs[1] - xs[0], ys[1] - ys[0]
    for offset in range(0, -7, -1):
        edges_x = [xs[0] + (7 * k + offset) * step_x for k in range(len(xs) // 7 + 2)]
        edges_y = [ys[0] + (7 * k + offset) * step_y for k in range(len(ys) // 7 + 2)]
        near_x = [e / scale for e in edges_x if box.xMin() - step_x <= e <= box.xMax() + step_x]
        near_y = [e / scale for e in edges_y if box.yMin() - step_y <= e <= box.yMax() + step_y]
        print(f"  windows at offset {offset:2d}: x edges {near_x}, y edges {near_y}")
