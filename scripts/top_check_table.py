#!/usr/bin/env python3
"""Port slack of the block at the top against its own timing."""

import argparse
import sys

CORNERS = ("SS", "FF")
MODES = ("func", "shift")


def read_slacks(path):
    """Return {group: (setup, hold)} and {group: reason} for groups the top left out."""
    slacks = {}
    left_out = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[1:3] == ["-", "-"] and len(fields) == 4:
                left_out[fields[0]] = fields[3]
            elif len(fields) == 3:
                slacks[fields[0]] = (float(fields[1]), float(fields[2]))
            else:
                raise ValueError(f"unreadable line in {path}: {line.strip()}")
    if not slacks and not left_out:
        raise ValueError(f"no slack in {path}")
    return slacks, left_out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with top_MODE_CORNER.tsv and block_MODE_CORNER.tsv for func and shift at SS and FF")
    parser.add_argument("--limit", type=float, default=25.0,
                        help="largest difference allowed between top and block, in ps")
    parser.add_argument("--report", help="file to write the table into")
    args = parser.parse_args()

    # Pair the groups of each mode and corner
    rows = []
    notes = []
    misses = []
    for corner in CORNERS:
        for mode in MODES:
            try:
                top, left_out = read_slacks(f"{args.folder}/top_{mode}_{corner}.tsv")
                block, block_left_out = read_slacks(f"{args.folder}/block_{mode}_{corner}.tsv")
            except (OSError, ValueError) as error:
                print(f"ERROR: {error}")
                return 2
            if block_left_out or set(top) | set(left_out) != set(block):
                print(f"ERROR: the groups in {mode} at {corner} differ: top {sorted(top)},"
                      f" left out {sorted(left_out)}, block {sorted(block)}")
                return 2
            for group in block:
                rows.append((group, mode, corner, top.get(group), block[group]))
                if group in left_out:
                    notes.append(f"{group} in {mode} at {corner} left out: {left_out[group]}")

    # Print the table and judge each difference
    lines = [f"{'group':<14} {'mode':<6} {'corner':<6} {'top setup':>10} {'block setup':>12} {'difference':>11}"
             f" {'top hold':>9} {'block hold':>11} {'difference':>11}"]
    largest = None
    for group, mode, corner, top, block in rows:
        block_setup, block_hold = block
        if top is None:
            lines.append(f"{group:<14} {mode:<6} {corner:<6} {'-':>10} {block_setup:12.1f} {'-':>11}"
                         f" {'-':>9} {block_hold:11.1f} {'-':>11}")
            continue
        top_setup, top_hold = top
        setup_difference = round(top_setup - block_setup, 1) + 0.0
        hold_difference = round(top_hold - block_hold, 1) + 0.0
        lines.append(f"{group:<14} {mode:<6} {corner:<6} {top_setup:10.1f} {block_setup:12.1f} {setup_difference:11.1f}"
                     f" {top_hold:9.1f} {block_hold:11.1f} {hold_difference:11.1f}")
        for check, difference in (("setup", setup_difference), ("hold", hold_difference)):
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, group, mode, corner, check)
            if abs(difference) > args.limit:
                misses.append(f"{group} {check} in {mode} at {corner} differs by {difference:.1f} ps")
        for check, slack in (("setup", top_setup), ("hold", top_hold)):
            if slack < 0:
                misses.append(f"{group} {check} in {mode} at {corner} fails at the top by {slack:.1f} ps")

    lines.append("")
    difference, group, mode, corner, check = largest
    lines.append(f"largest difference {difference:.1f} ps ({group} {check} in {mode} at {corner}),"
                 f" limit {args.limit:g} ps")
    for note in notes:
        lines.append(f"NOTE  {note}")
    for miss in misses:
        lines.append(f"FAIL  {miss}")
    lines.append(f"top check: {'PASS' if not misses else 'FAIL'}, {len(misses)} misses, {len(notes)} left out")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as file:
            file.write(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
