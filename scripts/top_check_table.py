#!/usr/bin/env python3
"""Port slack of the block at the top against its own timing."""

import argparse
import sys

CORNERS = ("SS", "FF")


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            group, setup, hold = line.split("\t")
            slacks[group] = (float(setup), float(hold))
    if not slacks:
        raise ValueError(f"no slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with top_SS.tsv, block_SS.tsv, top_FF.tsv and block_FF.tsv")
    parser.add_argument("--limit", type=float, default=25.0,
                        help="largest difference allowed between top and block, in ps")
    parser.add_argument("--report", help="file to write the table into")
    args = parser.parse_args()

    # Pair the groups of each corner
    rows = []
    misses = []
    for corner in CORNERS:
        try:
            top = read_slacks(f"{args.folder}/top_{corner}.tsv")
            block = read_slacks(f"{args.folder}/block_{corner}.tsv")
        except (OSError, ValueError) as error:
            print(f"ERROR: {error}")
            return 2
        if set(top) != set(block):
            print(f"ERROR: the groups at {corner} differ: top {sorted(top)}, block {sorted(block)}")
            return 2
        for group in block:
            rows.append((group, corner, *top[group], *block[group]))

    # Print the table and judge each difference
    lines = [f"{'group':<14} {'corner':<6} {'top setup':>10} {'block setup':>12} {'difference':>11}"
             f" {'top hold':>9} {'block hold':>11} {'difference':>11}"]
    largest = None
    for group, corner, top_setup, top_hold, block_setup, block_hold in rows:
        setup_difference = round(top_setup - block_setup, 1) + 0.0
        hold_difference = round(top_hold - block_hold, 1) + 0.0
        lines.append(f"{group:<14} {corner:<6} {top_setup:10.1f} {block_setup:12.1f} {setup_difference:11.1f}"
                     f" {top_hold:9.1f} {block_hold:11.1f} {hold_difference:11.1f}")
        for check, difference in (("setup", setup_difference), ("hold", hold_difference)):
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, group, corner, check)
            if abs(difference) > args.limit:
                misses.append(f"{group} {check} at {corner} differs by {difference:.1f} ps")
        for check, slack in (("setup", top_setup), ("hold", top_hold)):
            if slack < 0:
                misses.append(f"{group} {check} at {corner} fails at the top by {slack:.1f} ps")

    lines.append("")
    difference, group, corner, check = largest
    lines.append(f"largest difference {difference:.1f} ps ({group} {check} at {corner}), limit {args.limit:g} ps")
    for miss in misses:
        lines.append(f"FAIL  {miss}")
    lines.append(f"top check: {'PASS' if not misses else 'FAIL'}, {len(misses)} misses")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as file:
            file.write(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
