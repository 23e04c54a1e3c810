#!/usr/bin/env python3
"""IR feed points of trieste_mps"""

import re
import sys
import tomllib

MARGIN_UM = 2.16
PITCH_UM = 43.2
OFFSETS_UM = {"VDD": 6.64, "VSS": 4.00}


def core_box(def_path):
    """Return the core's corners in um, from the die and the margin of the floorplan."""
    with open(def_path) as handle:
        text = handle.read(1 << 20)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"feed_points: no UNITS or DIEAREA line in {def_path}")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    return scale, (x0 + MARGIN_UM, y0 + MARGIN_UM, x1 - MARGIN_UM, y1 - MARGIN_UM)


def m9_straps(def_path, scale):
    """Return {net: [(x0, y0, x1, y1)]} of the M9 stripes in um."""
    straps = {}
    net = None
    inside = False
    shape = re.compile(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\*|-?\d+) (-?\*|-?\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            found = shape.search(line)
            if found and net:
                width, x0, y0, x1, y1 = found.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = int(width) / 2
                xs = sorted((int(x0), int(x1)))
                ys = sorted((int(y0), int(y1)))
                box = (xs[0] - half * (xs[0] == xs[1]), ys[0] - half * (ys[0] == ys[1]),
                       xs[1] + half * (xs[0] == xs[1]), ys[1] + half * (ys[0] == ys[1]))
                straps.setdefault(net, []).append(tuple(value / scale for value in box))
    return straps


def steps(low, high, offset):
    values = []
    value = low + offset
    while value <= high + 1e-9:
        values.append(round(value, 3))
        value += PITCH_UM
    return values


def main():
    if len(sys.argv) not in (2, 4) or (len(sys.argv) == 4 and sys.argv[2] != "--check"):
        sys.exit("usage: feed_points.py LAYOUT.def [--check CONFIG.toml]")
    scale, (x0, y0, x1, y1) = core_box(sys.argv[1])
    straps = m9_straps(sys.argv[1], scale)
    sources = {}
    for net, offset in OFFSETS_UM.items():
        places = [(x, y) for x in steps(x0, x1, offset) for y in steps(y0, y1, offset)]
        if not places:
            sys.exit(f"feed_points: no {net} point fits the core")

        # Refuse a point that misses the net's own M9 straps
        for x, y in places:
            if not any(a <= x <= c and b <= y <= d for a, b, c, d in straps.get(net, [])):
                sys.exit(f"feed_points: {net} point {x:g} {y:g} lies on no M9 strap of {net}")
        sources[net] = places

    # Compare with the lists of a configuration, or print them
    if len(sys.argv) == 4:
        with open(sys.argv[3], "rb") as handle:
            listed = tomllib.load(handle).get("power", {}).get("sources", {})
        for net, places in sources.items():
            given = [(round(x, 3), round(y, 3)) for _, x, y in listed.get(net, [])]
            if sorted(given) != sorted(places):
                sys.exit(f"feed_points: the {net} points of {sys.argv[3]} differ from the straps of "
                         f"{sys.argv[1]}; run flow/feed_points.py {sys.argv[1]} and paste its lists")
        print(f"feed_points: {', '.join(f'{len(p)} {n}' for n, p in sources.items())} points match the straps")
        return
    print(f"# core {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} um")
    for net, places in sources.items():
        points = [f'["M9", {x:g}, {y:g}]' for x, y in places]
        rows = [", ".join(points[i:i + 6]) for i in range(0, len(points), 6)]
        print(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")


if __name__ == "__main__":
    main()
