#!/usr/bin/env python3
"""Pin spans by group"""

import argparse
import re
import sys
from collections import Counter

# A gap wider than this splits a group's span in two
GAP_UM = 10.0


def data_half(name, upper):
    match = re.fullmatch(r"media_(wr|rd)data\[(\d+)\]", name)
    return bool(match) and (int(match.group(2)) >= 256) == upper


GROUPS = [
    ("``media_wrdata[255:0]``, ``media_rddata[255:0]``", "above the west SRAM of each buffer pair",
     [("write", lambda name: name.startswith("media_wrdata[") and data_half(name, False)),
      ("read", lambda name: name.startswith("media_rddata[") and data_half(name, False))]),
    ("``media_wrdata[511:256]``, ``media_rddata[511:256]``", "above the east SRAM of each buffer pair",
     [("write", lambda name: name.startswith("media_wrdata[") and data_half(name, True)),
      ("read", lambda name: name.startswith("media_rddata[") and data_half(name, True))]),
    ("``media_cmd_*``, ``media_rddata_tag``, ``media_rddata_valid``, ``media_wrdata_valid``",
     "the gap between the buffer pairs",
     [("", lambda name: name.startswith("media_") and not re.fullmatch(r"media_(wr|rd)data\[\d+\]", name))]),
    ("``host_wdata``, ``host_wdata_*``", "under the write buffer",
     [("", lambda name: name.startswith("host_wdata"))]),
    ("``host_rdata``, ``host_rdata_*``", "under the read buffer",
     [("", lambda name: name.startswith("host_rdata"))]),
    ("``host_cmd``, ``host_cmd_*``", "the centre",
     [("", lambda name: name.startswith("host_cmd"))]),
    ("``axil_*``", "above the middle and at the north end",
     [("", lambda name: name.startswith("axil_"))]),
    ("``clk_core``, ``div_sync``", "the middle",
     [("", lambda name: name in ("clk_core", "div_sync"))]),
    ("``rst_*``, ``scan_*``", "below the middle and at the south end",
     [("", lambda name: name.startswith("rst_") or name.startswith("scan_"))]),
]


# Places of the groups on the tall outline (R0), in the order of GROUPS
TALL_PLACES = [
    "beside the low SRAM of each buffer pair",
    "beside the high SRAM of each buffer pair",
    "the gap between the buffer pairs",
    "across from the write buffer",
    "across from the read buffer",
    "the middle",
    "east of the clock pin",
    "the middle",
    "west of the clock pin",
]

MIRROR_EDGE = {"west": "east", "east": "west", "north": "north", "south": "south"}


def mirror(pins, width):
    """Pins of the block placed mirrored about its vertical axis (MY)."""
    mirrored = {}
    for name, (edge, layer, position) in pins.items():
        if edge in ("north", "south"):
            position = width - position
        mirrored[name] = (MIRROR_EDGE[edge], layer, position)
    return mirrored


def read_lef(path):
    """Signal pins as {name: (edge, layer, position)} and the die size."""
    pins = {}
    width = height = None
    name = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and width is None:
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                name = words[1]
            elif words[0] == "LAYER" and name:
                layer = words[1]
            elif words[0] == "RECT" and name and name not in pins and name not in ("VDD", "VSS"):
                x0, y0, x1, y1 = map(float, words[1:5])
                if x0 == 0:
                    pins[name] = ("west", layer, (y0 + y1) / 2)
                elif x1 == width:
                    pins[name] = ("east", layer, (y0 + y1) / 2)
                elif y1 == height:
                    pins[name] = ("north", layer, (x0 + x1) / 2)
                elif y0 == 0:
                    pins[name] = ("south", layer, (x0 + x1) / 2)
                else:
                    sys.exit(f"pin_spans: {path}: {name} is off the die edge")
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "OBS":
                break
    if width is None or not pins:
        sys.exit(f"pin_spans: {path}: no macro size or no pins")
    return pins, width, height


def spans(positions):
    positions = sorted(positions)
    runs = [[positions[0], positions[0]]]
    for position in positions[1:]:
        if position - runs[-1][1] > GAP_UM:
            runs.append([position, position])
        else:
            runs[-1][1] = position
    return ", ".join(f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}" for low, high in runs)


def describe(pins, parts):
    """Edge, layers, pin count and span text of one group in one LEF."""
    edges, layers, texts, count = set(), Counter(), [], 0
    for label, test in parts:
        members = [pin for name, pin in pins.items() if test(name)]
        if not members:
            sys.exit(f"pin_spans: no pin in group part {label or 'whole'}")
        edges.update(edge for edge, _, _ in members)
        layers.update(layer for _, layer, _ in members)
        count += len(members)
        text = spans([position for _, _, position in members])
        texts.append(f"{text} ({label})" if label else text)
    if len(edges) != 1:
        sys.exit(f"pin_spans: group on edges {sorted(edges)}")
    edge = edges.pop()
    axis = "y" if edge in ("west", "east") else "x"
    return edge, sorted(layers), count, f"{axis} " + " and ".join(texts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", nargs="+",
                        help="LEF abstract of each grade, as LABEL=PATH, or LABEL=PATH@MY for the block mirrored")
    parser.add_argument("--outline", choices=("wide", "tall"), default="wide", help="outline whose places to print")
    args = parser.parse_args()

    grades = []
    mirrored = False
    for item in args.lef:
        label, _, path = item.partition("=")
        path, _, orientation = path.partition("@")
        if orientation not in ("", "MY"):
            sys.exit(f"pin_spans: unknown orientation {orientation}")
        pins, width, height = read_lef(path)
        print(f"pin_spans: {path}: {len(pins)} signal pins, die {width} x {height} um", file=sys.stderr)
        grades.append((label, mirror(pins, width) if orientation else pins))
        mirrored = mirrored or bool(orientation)
    places = TALL_PLACES if args.outline == "tall" else [place for _, place, _ in GROUPS]

    # Check that every pin is in exactly one group
    for label, pins in grades:
        for name in pins:
            owners = [group for group, _, parts in GROUPS if any(test(name) for _, test in parts)]
            if len(owners) != 1:
                sys.exit(f"pin_spans: {label}: {name} is in {len(owners)} groups")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - group")
    print("     - edge")
    print("     - place")
    print("     - layers")
    print("     - pins")
    for label, _ in grades:
        print(f"     - {label}")
    for (group, _, parts), place in zip(GROUPS, places):
        rows = [describe(pins, parts) for _, pins in grades]
        edge, layers, count, _ = rows[0]
        if any(row[1:3] != rows[0][1:3] for row in rows):
            sys.exit(f"pin_spans: {group} differs in layers or count between the LEFs")
        edges = sorted({row[0] for row in rows}, key=[row[0] for row in rows].index)
        if len(edges) > 1 and not mirrored:
            sys.exit(f"pin_spans: {group} differs in edge between the LEFs")
        print(f"   * - {group}")
        print(f"     - {' / '.join(edges)}")
        print(f"     - {place}")
        print(f"     - {', '.join(layers)}")
        print(f"     - {count}")
        for row in rows:
            print(f"     - {row[3]}")
    print(f"pin_spans: {len(GROUPS)} groups, {sum(1 for _ in grades[0][1])} pins", file=sys.stderr)


if __name__ == "__main__":
    main()
