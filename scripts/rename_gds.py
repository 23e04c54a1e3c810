#!/usr/bin/env python3
# Block name in the GDS
import argparse
import collections
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Name the top cell of a block's GDS and prefix its own cells")
    parser.add_argument("gds", help="GDS of the block, rewritten in place unless --out is given")
    parser.add_argument("--name", required=True, help="name of the top cell")
    parser.add_argument("--prefix", required=True, help="prefix of every cell that is neither kit cell nor macro")
    parser.add_argument("--kit-gds", nargs="+", default=[], help="GDS libraries whose cells keep their names")
    parser.add_argument("--keep", nargs="*", default=[], help="further cells that keep their names (macros)")
    parser.add_argument("--out", help="GDS to write")
    args = parser.parse_args()

    # Collect the names that stay
    kept = set(args.keep)
    for path in args.kit_gds:
        if not os.path.isfile(path):
            print(f"ERROR: no kit GDS {path}")
            return 1
        kit = db.Layout()
        kit.read(path)
        kept.update(cell.name for cell in kit.each_cell())
    print(f"rename_gds: {len(kept)} cell names of the kit and the macros stay")

    layout = db.Layout()
    layout.read(args.gds)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        print(f"ERROR: {args.gds} has {len(tops)} top cells, wanted 1")
        return 1
    top = tops[0]

    # Rename the top cell and prefix the block's own cells
    counts = collections.Counter()
    names = {cell.name for cell in layout.each_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in kept:
            counts["kept"] += 1
            continue
        if cell.name.startswith(args.prefix):
            counts["prefixed already"] += 1
            continue
        new_name = args.prefix + cell.name
        if new_name in names:
            print(f"ERROR: {new_name} is taken already")
            return 1
        group = re.sub(r"\d+", "N", cell.name)
        counts["prefixed"] += 1
        counts[f"  {group}"] += 1
        cell.name = new_name
    print(f"rename_gds: top cell {top.name} to {args.name}")
    top.name = args.name
    for key, count in sorted(counts.items()):
        print(f"rename_gds: {key:40s} {count:5d}")

    # Write beside the target, then move it over
    out = args.out or args.gds
    temporary = out + ".rename"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = args.name
    layout.write(temporary, options)
    os.replace(temporary, out)
    print(f"rename_gds: wrote {out}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
