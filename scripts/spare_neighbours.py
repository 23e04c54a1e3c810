#!/usr/bin/env python3
"""Units around each spare cluster"""

import argparse
import re
import sys
from collections import Counter, defaultdict

from unit_placement import (OTHER, SPARES, Unreadable, read_def, read_lefs, spread_names, unit_of,
                            vote_nets)

RADIUS_UM = 15.0
LISTED = 3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--radius", type=float, default=RADIUS_UM, help="reach in um, x plus y")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_file, masters)
    except (Unreadable, OSError) as error:
        sys.exit(f"spare_neighbours: {error}")
    components = design["components"]
    print(f"spare_neighbours: read {args.def_file}, {len(components)} components", file=sys.stderr)

    # Name the unit of every standard cell, as the placement picture does
    cells = {name for name, (_master, kind, *_rest) in components.items() if kind == "cell"}
    named = {name: unit_of(name) for name in cells}
    units = spread_names(cells, vote_nets(design), named)

    # Find each cluster's centre from its spares
    members = defaultdict(list)
    for name in cells:
        match = re.fullmatch(r"spare_(r\d+c\d+)_\w+", name.replace("\\", ""))
        if match:
            members[match.group(1)].append(components[name][2:4])
    if not members:
        sys.exit("spare_neighbours: no spare cluster in the DEF")
    print(f"spare_neighbours: {len(members)} clusters, counting cells within {args.radius} um", file=sys.stderr)

    # Count the units of the cells within reach
    print(f"{'cluster':8} {'x':>7} {'y':>7} {'cells':>6}  units")
    for cluster in sorted(members, key=lambda label: tuple(int(part) for part in re.findall(r"\d+", label))):
        points = members[cluster]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        counts = Counter()
        for name in cells:
            unit = units.get(name) or OTHER
            if unit == SPARES:
                continue
            cell_x, cell_y = components[name][2:4]
            if abs(cell_x - x) + abs(cell_y - y) <= args.radius:
                counts[unit] += 1
        total = sum(counts.values())
        listed = ", ".join(f"{unit} {100 * count / total:.0f}%" for unit, count in counts.most_common(LISTED))
        print(f"{cluster:8} {x:7.1f} {y:7.1f} {total:6d}  {listed}")


if __name__ == "__main__":
    main()
