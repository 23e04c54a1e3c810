#!/usr/bin/env python3
# XOR of two layouts, layer by layer
import argparse
import sys
import time

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise SystemExit(f"ERROR: {path} has {len(tops)} top cells, wanted 1")
    return layout, tops[0]


def top_labels(layout, top):
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.append((info.layer, info.datatype, text.string, text.x, text.y))
    return sorted(labels)


def main():
    parser = argparse.ArgumentParser(description="XOR every layer of two layouts, which must be empty")
    parser.add_argument("reference", help="GDS that was signed off")
    parser.add_argument("candidate", help="GDS to compare")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=40.0, help="tile size in um")
    parser.add_argument("--report", help="file for the table of layers")
    args = parser.parse_args()

    start = time.time()
    reference, reference_top = load(args.reference)
    candidate, candidate_top = load(args.candidate)
    if abs(reference.dbu - candidate.dbu) > 1e-12:
        print(f"ERROR: database units differ, {reference.dbu} and {candidate.dbu} um")
        return 1
    print(f"gds_xor: {reference_top.name} of {args.reference} against {candidate_top.name} of {args.candidate}")

    # Pair the layers of both layouts
    layers = {}
    for layout, side in ((reference, 0), (candidate, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    for key, pair in layers.items():
        for side, layout in ((0, reference), (1, candidate)):
            if pair[side] is None:
                pair[side] = layout.layer(key[0], key[1])

    # XOR every layer in tiles
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.dbu = reference.dbu
    results = {}
    for number, (key, (first, second)) in enumerate(sorted(layers.items())):
        processor.input(f"a{number}", reference.begin_shapes(reference_top, first))
        processor.input(f"b{number}", candidate.begin_shapes(candidate_top, second))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, (a{number} ^ b{number}).merged)")
    processor.execute("XOR of every layer")

    # Count the differences
    lines = [f"{'layer':>9} {'xor polygons':>13} {'xor area um2':>14}"]
    failed = 0
    for key in sorted(layers):
        difference = results[key]
        count = difference.count()
        area = difference.area() * reference.dbu * reference.dbu
        lines.append(f"{key[0]:>5}/{key[1]:<3} {count:>13} {area:>14.6f}")
        if count:
            failed += 1
            box = difference.bbox()
            lines.append(f"          first difference in ({box.left * reference.dbu:.3f}, {box.bottom * reference.dbu:.3f})"
                         f" to ({box.right * reference.dbu:.3f}, {box.top * reference.dbu:.3f}) um")

    # Compare the top cell's labels
    reference_labels = top_labels(reference, reference_top)
    candidate_labels = top_labels(candidate, candidate_top)
    if reference_labels != candidate_labels:
        missing = len(set(reference_labels) - set(candidate_labels))
        extra = len(set(candidate_labels) - set(reference_labels))
        lines.append(f"labels of the top cell differ: {missing} missing, {extra} added")
        failed += 1
    else:
        lines.append(f"labels of the top cell: {len(reference_labels)} equal")

    lines.append(f"{len(layers)} layers and the labels: {failed} with a difference, {time.time() - start:.0f} s")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as file:
            file.write(text + "\n")
    print(f"gds_xor: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
