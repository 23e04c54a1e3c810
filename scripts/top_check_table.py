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


def read_port_slacks(path):
    """Return {port: (group, hold slack or None)} of one side, mode and corner."""
    slacks = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 3 or fields[1] in slacks:
                    raise ValueError
                slacks[fields[1]] = (fields[0], None if fields[2] == "-" else float(fields[2]))
            except ValueError:
                raise ValueError(f"unreadable line in {path}: {line.strip()}") from None
    if not any(slack is not None for _, slack in slacks.values()):
        raise ValueError(f"no port hold slack in {path}")
    return slacks


def compare_ports(folder, mode, corner):
    """Return {group: [ports compared, ports without a hold path, (excess, port) of the largest excess]},
    where the excess is the hold slack at the top less the block's, port by port."""
    top = read_port_slacks(f"{folder}/top_{mode}_{corner}_ports.tsv")
    block = read_port_slacks(f"{folder}/block_{mode}_{corner}_ports.tsv")
    if set(top) != set(block):
        raise ValueError(f"the ports in {mode} at {corner} differ: {len(set(top) ^ set(block))} on one side only,"
                         f" such as {sorted(set(top) ^ set(block))[:3]}")
    groups = {}
    unmatched = []
    for port, (group, top_hold) in top.items():
        block_group, block_hold = block[port]
        if block_group != group:
            raise ValueError(f"{port} is in {group} at the top and in {block_group} in the block")
        entry = groups.setdefault(group, [0, 0, None])
        if top_hold is None and block_hold is None:
            entry[1] += 1
        elif top_hold is None or block_hold is None:
            unmatched.append(port)
        else:
            entry[0] += 1
            excess = round(top_hold - block_hold, 2) + 0.0
            if entry[2] is None or excess > entry[2][0]:
                entry[2] = (excess, port)
    if unmatched:
        raise ValueError(f"{len(unmatched)} ports in {mode} at {corner} have a hold path on one side only,"
                         f" such as {unmatched[:3]}")
    for group, entry in groups.items():
        if entry[2] is None:
            raise ValueError(f"no port of {group} in {mode} at {corner} has a hold path on both sides")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with top_MODE_CORNER.tsv, block_MODE_CORNER.tsv and their _ports.tsv"
                                       " for func and shift at SS and FF")
    parser.add_argument("--limit", type=float, default=25.0,
                        help="largest difference allowed between top and block, in ps")
    parser.add_argument("--hold-excess", type=float, default=0.0,
                        help="most hold slack in ps that a port may read at the top above the block's own without"
                             " clock reconvergence credit")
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

    # Compare the hold of every port with the block's without its clock
    # reconvergence credit, which a view can't carry
    port_rows = []
    for corner in CORNERS:
        for mode in MODES:
            try:
                groups = compare_ports(args.folder, mode, corner)
            except (OSError, ValueError) as error:
                print(f"ERROR: {error}")
                return 2
            for group, (compared, untimed, (excess, port)) in groups.items():
                port_rows.append((group, mode, corner, compared, untimed, excess, port))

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
    lines.append("Hold at the top less the block's without clock reconvergence credit, port by port")
    lines.append(f"{'group':<14} {'mode':<6} {'corner':<6} {'ports':>6} {'no path':>8} {'largest':>8}  port")
    for group, mode, corner, compared, untimed, excess, port in port_rows:
        lines.append(f"{group:<14} {mode:<6} {corner:<6} {compared:6d} {untimed:8d} {excess:8.2f}  {port}")
        if excess > args.hold_excess:
            misses.append(f"{group} hold in {mode} at {corner} reads {excess:.2f} ps more at the top than in the block"
                          f" at {port}")

    lines.append("")
    for mode in MODES:
        difference, group, corner, check = largest[mode]
        lines.append(f"largest difference in {mode} {difference:.1f} ps ({group} {check} at {corner}),"
                     f" limit {args.limit:g} ps")
    lines.append(f"largest hold excess of a port {max(row[5] for row in port_rows):.2f} ps, limit {args.hold_excess:g} ps")
    for miss in misses:
        lines.append(f"FAIL  {miss}")
    lines.append(f"top check: {'PASS' if not misses else 'FAIL'}, {len(rows)} rows,"
                 f" {sum(row[3] for row in port_rows)} port hold comparisons, {len(misses)} misses")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as file:
            file.write(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
