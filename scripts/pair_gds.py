#!/usr/bin/env python3
# GDS merge of a wide and a tall block
import argparse
import hashlib
import os
import sys
import time

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def digest(layout, cell):
    """Digest of a cell's own shapes and of its instances by child name"""
    value = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        value.update(str(layout.get_info(index)).encode())
        value.update("\n".join(sorted(str(shape) for shape in shapes.each())).encode())
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.na} {inst.nb} {inst.a} {inst.b}"
                       for inst in cell.each_inst())
    value.update("\n".join(instances).encode())
    return value.hexdigest()


def digests(layout):
    return {cell.name: digest(layout, cell) for cell in layout.each_cell()}


def copy_cell(source, source_cell, target, target_cell, indexes):
    """Copy a cell's shapes and instances, the children mapped by name"""
    for index in source.layer_indexes():
        target_cell.shapes(target.layer(source.get_info(index))).insert(source_cell.shapes(index))
    for inst in source_cell.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = indexes[inst.cell_index]
        target_cell.insert(array)


def main():
    parser = argparse.ArgumentParser(description="Merge a wide and a tall block's GDS under one top, keeping every cell")
    parser.add_argument("--wide", required=True)
    parser.add_argument("--tall", required=True)
    parser.add_argument("--kit-gds", nargs="+", default=[], help="GDS libraries whose cells both blocks may share")
    parser.add_argument("--keep", nargs="*", default=[], help="further cells both blocks may share (macros)")
    parser.add_argument("--out", required=True, help="merged GDS")
    args = parser.parse_args()

    start = time.time()
    shared_allowed = set(args.keep)
    for path in args.kit_gds:
        if not os.path.isfile(path):
            print(f"ERROR: no kit GDS {path}")
            return 1
        shared_allowed.update(cell.name for cell in read(path).each_cell())

    # Read both blocks
    blocks = {}
    for side, path in (("wide", args.wide), ("tall", args.tall)):
        layout = read(path)
        tops = list(layout.top_cells())
        if len(tops) != 1:
            print(f"ERROR: {path} has {len(tops)} top cells, wanted 1")
            return 1
        blocks[side] = (layout, tops[0], digests(layout))
        print(f"pair_gds: {side} block {tops[0].name}, {layout.cells()} cells, from {os.path.basename(path)}")
    wide, tall = blocks["wide"], blocks["tall"]
    if abs(wide[0].dbu - tall[0].dbu) > 1e-12:
        print("ERROR: the two layouts have different database units")
        return 1

    # Judge every name that both blocks define
    failed = 0
    shared = sorted(set(wide[2]) & set(tall[2]))
    same_kit = 0
    for name in shared:
        if name not in shared_allowed:
            print(f"FAIL  cell {name} is defined by both blocks and is neither kit cell nor macro")
            failed += 1
        elif wide[2][name] != tall[2][name]:
            print(f"FAIL  cell {name} has two different definitions")
            failed += 1
        else:
            same_kit += 1
    print(f"pair_gds: {len(shared)} names in both blocks, {same_kit} of them kit cells or macros defined alike")

    # Merge under one top, the tall block beside the wide one
    merged = db.Layout()
    merged.dbu = wide[0].dbu
    for side in ("wide", "tall"):
        layout, top, _ = blocks[side]
        indexes = {}
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            existing = merged.cell(cell.name)
            if existing is not None:
                indexes[cell_index] = existing.cell_index()
                continue
            target = merged.create_cell(cell.name)
            indexes[cell_index] = target.cell_index()
            copy_cell(layout, cell, merged, target, indexes)
    pair_top = merged.create_cell("pair_top")
    wide_box = wide[1].bbox()
    gap = int(round(10.0 / merged.dbu))
    pair_top.insert(db.CellInstArray(merged.cell(wide[1].name).cell_index(), db.Trans()))
    offset = db.Trans(db.Vector(wide_box.right + gap - tall[1].bbox().left, 0))
    pair_top.insert(db.CellInstArray(merged.cell(tall[1].name).cell_index(), offset))
    merged.write(args.out)
    print(f"pair_gds: wrote {args.out}, {merged.cells()} cells")

    # Read the merge back and find every cell of both blocks in it
    result = read(args.out)
    result_digests = digests(result)
    tops = [cell.name for cell in result.top_cells()]
    if tops != ["pair_top"]:
        print(f"FAIL  the merge has top cells {tops}, wanted pair_top alone")
        failed += 1
    for side in ("wide", "tall"):
        _, top, source_digests = blocks[side]
        missing = [name for name in source_digests if name not in result_digests]
        changed = [name for name in source_digests if name in result_digests and result_digests[name] != source_digests[name]]
        for name in missing[:5] + changed[:5]:
            print(f"FAIL  {side} cell {name} is {'missing from' if name in missing else 'changed in'} the merge")
        if missing or changed:
            failed += 1
            print(f"FAIL  {side} block: {len(missing)} cells missing, {len(changed)} changed, of {len(source_digests)}")
        else:
            print(f"ok    {side} block {top.name}: all {len(source_digests)} cells in the merge, each as defined")
    union = len(set(wide[2]) | set(tall[2])) + 1
    if result.cells() != union:
        print(f"FAIL  the merge has {result.cells()} cells, wanted {union}")
        failed += 1
    else:
        print(f"ok    the merge has {result.cells()} cells: both blocks' {union - 1} names and pair_top")

    print(f"pair_gds: {time.time() - start:.0f} s")
    if failed:
        print(f"GDS merge: {failed} failed")
        return 1
    print("GDS merge: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
