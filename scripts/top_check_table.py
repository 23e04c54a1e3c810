#!/usr/bin/env python3
"""Port slack of the block at the top against its own timing."""

import argparse
import sys

CORNERS = ("SS", "FF")
MODES = ("func", "shift")


def read_slacks(path):
    """Return {group: (setup, hold)} of one side, mode and corner."""
    slacks = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 3:
                    raise ValueError
                slacks[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                raise ValueError(f"unreadable line in {path}: {line.strip()}") from None
    if not slacks:
        raise ValueError(f"no slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with top_MODE_CORNER.tsv and block_MODE_CORNER.tsv for func and shift at SS and FF")
    parser.add_argument("--limit", type=float, default=25.0,
                        help="largest difference allowed between top and block, in ps")
    parser.add_argument("--report", help="file to write the table into")
    args = parser.parse_args()

    # Pair the groups of each mode and corner
    rows = []
    for corner in CORNERS:
        for mode in MODES:
            try:
                top = read_slacks(f"{args.folder}/top_{mode}_{corner}.tsv")
                block = read_slacks(f"{args.folder}/block_{mode}_{corner}.tsv")
            except (OSError, ValueError) as error:
                print(f"ERROR: {error}")
                return 2
            if set(top) != set(block):
                print(f"ERROR: the groups in {mode} at {corner} differ: top {sorted(top)}, block {sorted(block)}")
                return 2
            for group in block:
                rows.append((group, mode, corner, top[group], block[group]))

    # Print the table and judge each difference
    lines = [f"{'group':<14} {'mode':<6} {'corner':<6} {'top setup':>10} {'block setup':>12} {'difference':>11}"
             f" {'top hold':>9} {'block hold':>11} {'difference':>11}"]
    largest = {}
    misses = []
    for group, mode, corner, top, block in rows:
        top_setup, top_hold = top
        block_setup, block_hold = block
        setup_difference = round(top_setup - block_setup, 1) + 0.0
        hold_difference = round(top_hold - block_hold, 1) + 0.0
        lines.append(f"{group:<14} {mode:<6} {corner:<6} {top_setup:10.1f} {block_setup:12.1f} {setup_difference:11.1f}"
                     f" {top_hold:9.1f} {block_hold:11.1f} {hold_difference:11.1f}")
        for check, difference in (("setup", setup_difference), ("hold", hold_difference)):
            if mode not in largest or abs(difference) > abs(largest[mode][0]):
                largest[mode] = (difference, group, corner, check)
            if abs(difference) > args.limit:
                misses.append(f"{group} {check} in {mode} at {corner} differs by {difference:.1f} ps")
        for check, slack in (("setup", top_setup), ("hold", top_hold)):
            if slack < 0:
                misses.append(f"{group} {check} in {mode} at {corner} fails at the top by {slack:.1f} ps")

    lines.append("")
    for mode in MODES:
        difference, group, corner, check = largest[mode]
        lines.append(f"largest difference in {mode} {difference:.1f} ps ({group} {check} at {corner}),"
                     f" limit {args.limit:g} ps")
    for miss in misses:
        lines.append(f"FAIL  {miss}")
    lines.append(f"top check: {'PASS' if not misses else 'FAIL'}, {len(rows)} rows, {len(misses)} misses")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as file:
            file.write(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
