#!/usr/bin/env python3
# Layout stream

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the final DEF to GDS with the cells' layouts as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that ship no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEFs are given with full paths, because the technology file's own
    # paths count from the DEF's folder, and a missed LEF loses the vias with
    # only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Clear the abstracts, keeping the vias and the design's own shapes
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Merge the cells' layouts
    for path in args.gds:
        print(f"gds: merging {path}")
        layout.read(path)

    # Copy the design's tree alone
    stream = db.Layout()
    stream.dbu = layout.dbu
    stream_top = stream.create_cell(args.top)
    stream_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    vias = 0
    for cell in stream.each_cell():
        if cell.name.startswith("VIA_"):
            vias += 1
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} ships no layout and stays empty")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: ERROR orphan cell {cell.name}")
            errors += 1
    if vias == 0:
        print("gds: ERROR no via cells, so the LEFs were not read")
        errors += 1
    instances = sum(1 for _ in stream_top.each_inst())
    print(f"gds: {instances} instances, {vias} via cells, {stream.cells()} cells")
    if errors:
        sys.exit(f"gds: {errors} errors, nothing written")

    stream.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
