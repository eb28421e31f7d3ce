# Floorplan regions from the macros
import collections


class RegionError(Exception):
    pass


def micron_box(box, scale):
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


# Find the banks and queues
def find_macros(block):
    scale = block.getDefUnits()
    banks = []
    queues = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if not master.isBlock():
            continue
        if master.getName().startswith("fakeram"):
            banks.append(micron_box(instance.getBBox(), scale))
        else:
            queues.append(micron_box(instance.getBBox(), scale))
    if len(banks) != 8 or len(queues) != 4:
        raise RegionError(f"expected 8 banks and 4 queues, found {len(banks)} and {len(queues)}")
    return banks, queues


# Derive the regions from the banks
# Bands, spine and channels start at the west strip's edge, and the boxes
# over the macros come first in region_of, so every point of the core
# belongs to exactly one region.
def derive_regions(core_box, banks, queues):
    banks = sorted(banks, key=lambda box: (-box[1], box[0]))
    row_a, row_b = banks[:4], banks[4:]
    for row in (row_a, row_b):
        if len({(box[1], box[3]) for box in row}) != 1:
            raise RegionError(f"the banks of a row do not line up: {row}")
    row_a_south, row_a_north = row_a[0][1], row_a[0][3]
    row_b_south, row_b_north = row_b[0][1], row_b[0][3]
    west_edge = min(box[0] for box in banks)
    x0, y0, x1, y1 = core_box

    regions = collections.OrderedDict()
    regions["north band"] = [(west_edge, row_a_north, x1, y1)]
    regions["spine"] = [(west_edge, row_b_north, x1, row_a_south)]
    regions["south band"] = [(west_edge, y0, x1, row_b_south)]
    regions["west strip N"] = [(x0, row_a_south, west_edge, y1)]
    regions["west strip mid"] = [(x0, row_b_north, west_edge, row_a_south)]
    regions["west strip S"] = [(x0, y0, west_edge, row_b_north)]
    for name, row, south, north in (("A", row_a, row_a_south, row_a_north), ("B", row_b, row_b_south, row_b_north)):
        columns = sorted(row)
        regions[f"channel {name}0"] = [(columns[0][2], south, columns[1][0], north)]
        regions[f"channel {name}1"] = [(columns[2][2], south, columns[3][0], north)]
        regions.setdefault("pair gap", []).append((columns[1][2], south, columns[2][0], north))
        if columns[3][2] < x1:
            regions.setdefault("east edge", []).append((columns[3][2], south, x1, north))
    regions["over banks"] = list(banks)
    regions["over queues"] = list(queues)
    return regions


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def region_of(regions, x, y):
    for name in ("over banks", "over queues"):
        if any(inside(box, x, y) for box in regions[name]):
            return name
    for name, boxes in regions.items():
        if any(inside(box, x, y) for box in boxes):
            return name
    return "outside core"


# Read the layout and derive its regions
# odb aborts the whole process on a file that is not a database, so the tag
# at the start of the file is checked first. A truncated database still
# aborts inside odb, with its own message.
def read_layout(odb, path):
    with open(path, "rb") as stream:
        if stream.read(8) != b"EHTABDAN":
            raise RegionError(f"{path} is not an OpenDB database")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise RegionError(f"cannot read {path}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RegionError(f"{path} holds no block")
    block = chip.getBlock()
    scale = block.getDefUnits()
    core_box = micron_box(block.getCoreArea(), scale)
    banks, queues = find_macros(block)
    return database, block, core_box, derive_regions(core_box, banks, queues)
