#!/usr/bin/env python3
"""Write a small block layout with a kit cell, a macro and via cells, for the GDS name self-test."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: small_layout.py OUT.gds KIT_CELL MACRO")
    out, kit_name, macro_name = sys.argv[1:]
    layout = db.Layout()
    layout.dbu = 0.00025
    metal1 = layout.layer(19, 0)
    metal2 = layout.layer(20, 0)
    via1 = layout.layer(21, 0)
    label = layout.layer(20, 251)

    # Build the leaf cells
    kit = layout.create_cell(kit_name)
    kit.shapes(metal1).insert(db.DBox(0, 0, 0.216, 0.27))
    macro = layout.create_cell(macro_name)
    macro.shapes(metal2).insert(db.DBox(0, 0, 4.0, 2.0))
    vias = []
    for name, size in (("VIA_VIA12", 0.018), ("VIA_via1_2_96_18_1_2_36_36", 0.036)):
        via = layout.create_cell(name)
        via.shapes(via1).insert(db.DBox(-size / 2, -size / 2, size / 2, size / 2))
        via.shapes(metal1).insert(db.DBox(-0.05, -0.009, 0.05, 0.009))
        via.shapes(metal2).insert(db.DBox(-0.009, -0.05, 0.009, 0.05))
        vias.append(via)

    # Place them in the block with some wires
    top = layout.create_cell("trieste_mps")
    for column in range(8):
        top.insert(db.DCellInstArray(kit.cell_index(), db.DTrans(column * 0.216, 0.0)))
        top.insert(db.DCellInstArray(vias[column % 2].cell_index(), db.DTrans(column * 0.216 + 0.1, 0.135)))
        top.shapes(metal2).insert(db.DBox(column * 0.216 + 0.091, 0.1, column * 0.216 + 0.109, 1.5))
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(2.0, 0.0)))
    top.shapes(metal1).insert(db.DPath([db.DPoint(0.0, 1.0), db.DPoint(1.8, 1.0)], 0.018))
    top.shapes(label).insert(db.DText("clk_core", db.DTrans(0.1, 1.5)))
    layout.write(out)
    print(f"wrote {out}: {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
