# Cells around one pin before and after the ECO's placement
#
# Lists every cell whose box lies within --reach um of the named pin's cell,
# in the routed database (before) and in the ECO's placed database (after),
# with what the ECO did to it: new, moved, resized or unchanged, and the
# pin-access class of each cell in both databases. Run with openroad's own
# Python:
#   openroad -no_init -no_splash -exit -python scripts/eco_pin_context.py \
#       BEFORE.odb AFTER.odb INSTANCE/PIN [--reach UM]
import argparse
import os
import sys

import odb

import odb_files

parser = argparse.ArgumentParser()
parser.add_argument("before", help="the routed database (5_2_route.odb)")
parser.add_argument("after", help="the ECO's placed database (5_3_eco_placed.odb)")
parser.add_argument("pin", help="INSTANCE/PIN as DRT-1231 names it")
parser.add_argument("--reach", type=float, default=1.0, help="um around the pin's cell")
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco_pin_context: {message}")


def open_block(path):
    return odb_files.open_block(path, "eco_pin_context")


def cells_near(block, box, reach):
    found = {}
    for instance in block.getInsts():
        if not instance.isPlaced() or instance.getMaster().isBlock():
            continue
        other = instance.getBBox()
        if (other.xMax() >= box[0] - reach and other.xMin() <= box[2] + reach
                and other.yMax() >= box[1] - reach and other.yMin() <= box[3] + reach):
            found[instance.getName()] = instance
    return found


def describe(instance, scale):
    box = instance.getBBox()
    return (f"{instance.getMaster().getName():28s} ({box.xMin() / scale:9.3f}, {box.yMin() / scale:8.3f})"
            f"-({box.xMax() / scale:9.3f}, {box.yMax() / scale:8.3f}) {instance.getOrient():4s} "
            f"class {instance.getPinAccessIdx()}")


slash = args.pin.rfind("/")
if slash <= 0:
    fail(f"{args.pin!r} is not INSTANCE/PIN")
name, pin = args.pin[:slash], args.pin[slash + 1:]
# DRT-1231 prints the name with the database's escapes
name = name.replace("\\", "")

_, before = open_block(args.before)
_, after = open_block(args.after)
scale = before.getDefUnits()


def find(block, label):
    for instance in block.getInsts():
        if instance.getName().replace("\\", "") == name:
            return instance
    fail(f"no instance {name} in the {label} database")


target_before = find(before, "routed")
target_after = find(after, "placed")
if target_after.findITerm(pin) is None:
    fail(f"{name} has no pin {pin}")
reach = int(args.reach * scale)
box = target_after.getBBox()
box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
near_before = cells_near(before, box, reach)
near_after = cells_near(after, box, reach)

print(f"eco_pin_context: {args.pin}")
print(f"  before  {describe(target_before, scale)}")
print(f"  after   {describe(target_after, scale)}")
net = target_after.findITerm(pin).getNet()
print(f"  net     {net.getName() if net else 'none'}")
print(f"cells within {args.reach} um: {len(near_before)} before, {len(near_after)} after")
counts = {}
for cell in sorted(set(near_before) | set(near_after)):
    now = near_after.get(cell)
    then = near_before.get(cell)
    if then is None:
        old = before.findInst(cell)
        if old is None:
            status = "new"
        else:
            status = "moved in"
    elif now is None:
        status = "removed" if after.findInst(cell) is None else "moved away"
    elif then.getMaster().getName() != now.getMaster().getName():
        status = f"resized from {then.getMaster().getName()}"
        if then.getLocation() != now.getLocation():
            status += ", moved"
    elif then.getLocation() != now.getLocation():
        status = "moved"
    else:
        status = "unchanged"
    counts[status.split(",")[0].split(" from")[0]] = counts.get(status.split(",")[0].split(" from")[0], 0) + 1
    shown = now if now is not None else then
    print(f"  {cell:60s} {describe(shown, scale)}  {status}")
print("eco_pin_context: " + ", ".join(f"{count} {status}" for status, count in sorted(counts.items())))
