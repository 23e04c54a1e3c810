#!/usr/bin/env python3
"""Move or remove one shape of a layout's top cell, for the XOR self-test."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", required=True, help="LAYER/DATATYPE")
    parser.add_argument("--move", type=float, help="move the shape right by this many um")
    parser.add_argument("--remove", action="store_true")
    parser.add_argument("--cell", help="edit this cell in place of the top cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.cell) if args.cell else layout.top_cells()[0]
    if top is None:
        sys.exit(f"ERROR: no cell {args.cell}")
    number, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    shape = None
    if index is not None:
        shape = next((item for item in top.shapes(index).each() if not item.is_text()), None)
    if shape is None:
        sys.exit(f"ERROR: no shape on {args.layer} in {top.name}")
    before = str(shape)
    if args.remove:
        top.shapes(index).erase(shape)
        print(f"removed {before} on {args.layer}")
    else:
        shape.transform(db.DTrans(args.move, 0.0))
        print(f"moved {before} on {args.layer} by {args.move} um")
    layout.write(args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
