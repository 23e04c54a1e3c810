#!/usr/bin/env python3
"""Placement by unit."""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Leave out pins that tie a cell to far parts of the design. The scan chains
# are stitched by location after global placement, and the clock reaches
# every register.
IGNORED_PINS = {"SI", "SE", "CLK", "clk"}
# Largest net that passes a unit name on to an unnamed cell
LARGEST_NET = 32
SPARES = "spare cells"
OTHER = "other"
LOGIC = "(logic)"
NINTHS = ("NW", "N", "NE", "W", "C", "E", "SW", "S", "SE")
SHARE_IN_BOX = 0.80
PHYSICAL_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("ENDCAP", None)}
ROTATED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    name = unescape(name)
    if name.startswith("spare_"):
        return SPARES
    return name.split(".", 1)[0] if "." in name else None


def part_of(name):
    """Register or instance name below the unit, without bit indices."""
    name = unescape(name)
    if "." not in name:
        return None
    return re.split(r"[.\[$]", name.split(".", 1)[1], maxsplit=1)[0] or None


def macro_label(name):
    return unescape(name).rsplit(".u_macro", 1)[0]


def read_lefs(paths):
    """Masters as {name: (width, height, kind)}, kind 'macro', 'physical' or 'cell'."""
    masters = {}
    for path in paths:
        name = None
        width = height = 0.0
        kind = "cell"
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, width, height, kind = words[1], 0.0, 0.0, "cell"
            elif name and words[0] == "CLASS":
                first = words[1] if len(words) > 1 else None
                second = words[2] if len(words) > 2 else None
                if first == "BLOCK":
                    kind = "macro"
                elif (first, second) in PHYSICAL_CLASSES or (first, None) in PHYSICAL_CLASSES:
                    kind = "physical"
            elif name and words[0] == "SIZE" and len(words) >= 4:
                width, height = float(words[1]), float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                masters[name] = (width, height, kind)
                name = None
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters


def section(text, keyword, required=True):
    """Statements of a DEF section, checked against its count."""
    match = re.search(rf"^\s*{keyword}\s+(\d+)\s*;(.*?)^\s*END {keyword}\b", text, re.S | re.M)
    if not match:
        if required:
            raise Unreadable(f"no complete {keyword} section")
        return []
    statements = [statement.strip() for statement in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{keyword} declares {match.group(1)} items and holds {len(statements)}")
    return statements


def read_def(path, masters):
    text = Path(path).read_text()
    if not re.search(r"^\s*END DESIGN\b", text, re.M):
        raise Unreadable("no END DESIGN, the file is cut short")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise Unreadable("no rectangular DIEAREA")
    die = [int(value) / scale for value in die.groups()]

    # Take the core from the rows
    rows = re.findall(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if len(rows) < 2:
        raise Unreadable("fewer than two ROW lines, no core")
    heights = sorted({int(row[1]) for row in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = [min(int(row[0]) for row in rows) / scale, heights[0] / scale,
            max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / scale, (heights[-1] + pitch) / scale]

    # Read the components with their centres
    components = {}
    unplaced_physical = set()
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"cannot read component '{statement[:70]}'")
        name, master = words[1], words[2]
        if master not in masters:
            raise Unreadable(f"no LEF for master {master} of {name}")
        width, height, kind = masters[master]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not place:
            if kind == "physical":
                unplaced_physical.add(name)
                continue
            raise Unreadable(f"component {name} is not placed")
        if place.group(3) in ROTATED:
            width, height = height, width
        components[name] = (master, kind, int(place.group(1)) / scale + width / 2,
                            int(place.group(2)) / scale + height / 2, place.group(3))

    # Sort the signal pins by edge
    pins = {}
    for statement in section(text, "PINS"):
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"cannot read pin '{statement[:70]}'")
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        net = re.search(r"\+ NET (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not net or not place:
            raise Unreadable(f"pin {words[1]} has no net or no place")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        pins[words[1]] = (min(gaps, key=gaps.get), x, y)

    # Read the signal nets' members
    nets = []
    for statement in section(text, "NETS"):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name_match = re.match(r"-\s+(\S+)", head)
        if not name_match:
            raise Unreadable(f"cannot read net '{statement[:70]}'")
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        rest = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head[name_match.end():]).strip()
        if rest:
            raise Unreadable(f"cannot read net {name_match.group(1)} at '{rest[:40]}'")
        kept = []
        for instance, pin in members:
            if instance == "PIN":
                if pin not in pins:
                    raise Unreadable(f"net {name_match.group(1)} names pin {pin}, which PINS lacks")
                kept.append((instance, pin))
            elif instance == "*":
                continue
            elif instance in components:
                if pin not in IGNORED_PINS and components[instance][1] != "physical":
                    kept.append((instance, pin))
            elif instance not in unplaced_physical:
                raise Unreadable(f"net {name_match.group(1)} names instance {instance}, which COMPONENTS lacks")
        nets.append((name_match.group(1), kept))
    return {"die": die, "core": core, "components": components, "pins": pins, "nets": nets}


def spread_names(cells, nets, named):
    """Give each unnamed cell the name that most of its named neighbours carry, one net at a time.
    This is the rule of the placement picture, so both group the cells alike."""
    neighbours = defaultdict(list)
    for members in nets:
        for member in members:
            for other in members:
                if other != member and other in cells:
                    neighbours[member].append(other)
    names = dict(named)
    while True:
        found = {}
        for cell in cells:
            if names.get(cell) is not None:
                continue
            votes = Counter(names[other] for other in neighbours[cell]
                            if names.get(other) and names[other] != SPARES)
            if votes:
                found[cell] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not found:
            break
        names.update(found)
    return names


def vote_nets(design, keep=lambda instance: True):
    """Nets as lists of cells, as the picture reads them."""
    result = []
    for _name, members in design["nets"]:
        cells = [instance for instance, _pin in members if instance != "PIN" and keep(instance)]
        if 1 < len(cells) <= LARGEST_NET:
            result.append(cells)
    return result


def box_holding(points, share):
    """Box between the p-th and (100-p)-th percentiles in x and y, with p as large as
    still leaves the share of the points inside."""
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    count = len(points)
    for step in range(100, -1, -1):
        cut = step / 1000.0
        low, high = int(math.floor(cut * (count - 1))), int(math.ceil((1 - cut) * (count - 1)))
        box = (xs[low], ys[low], xs[high], ys[high])
        inside = sum(1 for x, y in points if box[0] <= x <= box[2] and box[1] <= y <= box[3])
        if inside >= share * count:
            return box, inside / count
    return (xs[0], ys[0], xs[-1], ys[-1]), 1.0


def ninth(core, x, y):
    column = min(2, max(0, int(3 * (x - core[0]) / (core[2] - core[0]))))
    row = min(2, max(0, int(3 * (y - core[1]) / (core[3] - core[1]))))
    return NINTHS[(2 - row) * 3 + column]


def describe(core, points):
    count = len(points)
    x = sum(point[0] for point in points) / count
    y = sum(point[1] for point in points) / count
    box, inside = box_holding(points, SHARE_IN_BOX)
    shares = Counter(ninth(core, px, py) for px, py in points)
    return {"cells": count, "x": round(x, 1), "y": round(y, 1), "box": [round(value, 1) for value in box],
            "in_box": round(100 * inside, 1),
            "ninths": {name: round(100 * shares.get(name, 0) / count, 1) for name in NINTHS}}


def analyse(design, details):
    components = design["components"]
    pins = design["pins"]
    core = design["core"]
    cells = {name for name, (_m, kind, *_r) in components.items() if kind == "cell"}
    macros = {name for name, (_m, kind, *_r) in components.items() if kind == "macro"}

    # Name the unit of every standard cell
    named = {name: unit_of(name) for name in cells}
    units = spread_names(cells, vote_nets(design), named)
    units = {name: unit or OTHER for name, unit in units.items()}

    def group(instance):
        if instance == "PIN":
            return None
        if instance in macros:
            return macro_label(instance)
        return units.get(instance)

    # Describe each unit's cells
    members = defaultdict(list)
    for name in cells:
        members[units[name]].append(components[name][2:4])
    table = {unit: describe(core, points) for unit, points in members.items()}
    for unit in table:
        table[unit]["named"] = sum(1 for name in cells if units[name] == unit and named[name] == unit)
    macro_table = {macro_label(name): {"master": components[name][0], "x": round(components[name][2], 1),
                                       "y": round(components[name][3], 1), "orient": components[name][4]}
                   for name in macros}

    # Count the nets between groups
    weights = Counter()
    internal = Counter()
    pin_edges = defaultdict(Counter)
    pin_points = defaultdict(list)
    anchors = defaultdict(list)
    positions = {unit: (entry["x"], entry["y"]) for unit, entry in table.items()}
    positions.update({label: (entry["x"], entry["y"]) for label, entry in macro_table.items()})
    for _name, kept in design["nets"]:
        groups = {}
        for instance, pin in kept:
            if instance == "PIN":
                edge, x, y = pins[pin]
                groups.setdefault(f"pins {edge}", []).append((x, y))
            else:
                label = group(instance)
                if label is not None:
                    groups.setdefault(label, None)
        for label, points in groups.items():
            if points is None:
                continue
            for other in groups:
                if groups[other] is None:
                    pin_edges[other][label.split()[1]] += len(points)
                    pin_points[other].extend(points)
        labels = sorted(groups)
        if len(labels) == 1 and groups[labels[0]] is None:
            internal[labels[0]] += 1
        for index, first in enumerate(labels):
            for second in labels[index + 1:]:
                weights[(first, second)] += 1
        for label in labels:
            if groups[label] is not None:
                continue
            for other in labels:
                if other == label:
                    continue
                if groups[other] is not None:
                    anchors[label].append(tuple(sum(values) / len(values) for values in zip(*groups[other])))
                else:
                    anchors[label].append(positions[other])

    for unit, entry in table.items():
        entry["internal_nets"] = internal[unit]
        entry["pins"] = dict(pin_edges[unit])
        points = pin_points[unit]
        entry["pin_centroid"] = ([round(sum(p[0] for p in points) / len(points), 1),
                                  round(sum(p[1] for p in points) / len(points), 1)] if points else None)
        pulls = anchors[unit]
        entry["pull"] = ([round(sum(p[0] for p in pulls) / len(pulls), 1),
                          round(sum(p[1] for p in pulls) / len(pulls), 1)] if pulls else None)
    for label, entry in macro_table.items():
        entry["pins"] = dict(pin_edges[label])

    # Break the detailed units down by register
    parts = {}
    for unit in details:
        inside = {name for name in cells if units[name] == unit}
        if not inside:
            raise Unreadable(f"unit {unit} of --detail has no cell")
        own = {name: part_of(name) if named[name] == unit else None for name in inside}
        part_names = spread_names(inside, vote_nets(design, lambda instance: instance in inside), own)
        part_names = {name: part or LOGIC for name, part in part_names.items()}
        by_part = defaultdict(list)
        for name, part in part_names.items():
            by_part[part].append(name)
        reach = defaultdict(Counter)
        for _name, kept in design["nets"]:
            touched = {part_names[instance] for instance, _pin in kept if instance in inside}
            if not touched:
                continue
            outside = set()
            for instance, pin in kept:
                if instance == "PIN":
                    outside.add(f"pins {pins[pin][0]}")
                elif instance not in inside and group(instance) is not None:
                    outside.add(group(instance))
            for part in touched:
                for label in outside:
                    reach[part][label] += 1
        parts[unit] = {}
        for part, names in by_part.items():
            entry = describe(core, [components[name][2:4] for name in names])
            entry["reach"] = dict(sorted(reach[part].items(), key=lambda item: (-item[1], item[0]))[:5])
            parts[unit][part] = entry

    named_count = sum(1 for name in cells if named[name] not in (None, SPARES))
    return {"die": design["die"], "core": core, "cells": len(cells), "named": named_count,
            "units": table, "macros": macro_table,
            "weights": [[first, second, count] for (first, second), count
                        in sorted(weights.items(), key=lambda item: (-item[1], item[0]))],
            "parts": parts}


def report(result, source, out):
    def line(text=""):
        out.write(text + "\n")

    die, core = result["die"], result["core"]
    line(f"unit placement of {source}")
    line(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core ({core[0]:.2f}, {core[1]:.2f}) to "
         f"({core[2]:.2f}, {core[3]:.2f}) um, ninths of {(core[2] - core[0]) / 3:.1f} x {(core[3] - core[1]) / 3:.1f} um")
    macros = len(result["macros"])
    line(f"{result['cells']} standard cells, {result['named']} named by their unit, the others "
         f"by the units of their neighbours; {macros} macro{'s' if macros != 1 else ''}")
    line("positions are cell centres in um; box holds 80% of the unit's cells; ninths in % of its cells")
    line()

    order = sorted(result["units"], key=lambda unit: (-result["units"][unit]["cells"], unit))
    line(f"{'unit':<18} {'cells':>6} {'named':>6} {'x':>6} {'y':>6}  {'box x':>13} {'box y':>13}  "
         + " ".join(f"{name:>4}" for name in NINTHS))
    for unit in order:
        entry = result["units"][unit]
        box = entry["box"]
        line(f"{unit:<18} {entry['cells']:>6} {entry['named']:>6} {entry['x']:>6.1f} {entry['y']:>6.1f}  "
             f"{box[0]:>6.1f}-{box[2]:<6.1f} {box[1]:>6.1f}-{box[3]:<6.1f}  "
             + " ".join(f"{entry['ninths'][name]:>4.0f}" for name in NINTHS))
    line()

    line(f"{'macro':<26} {'master':<16} {'x':>6} {'y':>6} orient")
    for label in sorted(result["macros"]):
        entry = result["macros"][label]
        line(f"{label:<26} {entry['master']:<16} {entry['x']:>6.1f} {entry['y']:>6.1f} {entry['orient']}")
    line()

    line(f"{'unit':<18} {'north':>6} {'south':>6} {'west':>6} {'east':>6}  {'pins x':>6} {'pins y':>6}  "
         f"{'pull x':>6} {'pull y':>6}  {'own nets':>8}")
    for unit in order:
        entry = result["units"][unit]
        counts = entry["pins"]
        centroid = entry["pin_centroid"] or ["-", "-"]
        pull = entry["pull"] or ["-", "-"]
        line(f"{unit:<18} " + " ".join(f"{counts.get(edge, 0):>6}" for edge in ("north", "south", "west", "east"))
             + f"  {centroid[0]:>6} {centroid[1]:>6}  {pull[0]:>6} {pull[1]:>6}  {entry['internal_nets']:>8}")
    line()

    line("nets between units, macros and pin edges")
    partners = defaultdict(list)
    for first, second, count in result["weights"]:
        partners[first].append((count, second))
        partners[second].append((count, first))
    for label in order + sorted(result["macros"]):
        ranked = sorted(partners[label], key=lambda item: (-item[0], item[1]))
        line(f"{label:<26} " + ", ".join(f"{other} {count}" for count, other in ranked[:8]))
    line()

    for unit, parts in result["parts"].items():
        line(f"parts of {unit}")
        line(f"  {'part':<26} {'cells':>6} {'x':>6} {'y':>6}  {'box x':>13} {'box y':>13}  reach (nets)")
        for part in sorted(parts, key=lambda name: (-parts[name]["cells"], name)):
            entry = parts[part]
            box = entry["box"]
            reach = ", ".join(f"{label} {count}" for label, count in entry["reach"].items())
            line(f"  {part:<26} {entry['cells']:>6} {entry['x']:>6.1f} {entry['y']:>6.1f}  "
                 f"{box[0]:>6.1f}-{box[2]:<6.1f} {box[1]:>6.1f}-{box[3]:<6.1f}  {reach}")
        line()


def main():
    parser = argparse.ArgumentParser(description="Cells, spread, pins and nets of each unit in a placed DEF.")
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--macros", type=int, help="macro count that the DEF must hold")
    parser.add_argument("--detail", action="append", default=[], metavar="UNIT",
                        help="also break this unit down by register name")
    parser.add_argument("--report", help="text report to write as well as print")
    parser.add_argument("--json", help="JSON file of every figure")
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lef:
        if not Path(path).is_file():
            print(f"ERROR: {path} is missing")
            return 2
    print(f"reading {arguments.def_file}", file=sys.stderr)
    try:
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file, masters)
        macros = sum(1 for entry in design["components"].values() if entry[1] == "macro")
        if arguments.macros is not None and macros != arguments.macros:
            raise Unreadable(f"{macros} macros, not {arguments.macros}")
        print(f"{len(design['components'])} placed components, {len(design['pins'])} signal pins, "
              f"{len(design['nets'])} signal nets; grouping by unit", file=sys.stderr)
        result = analyse(design, arguments.detail)
    except Unreadable as error:
        print(f"ERROR: {arguments.def_file}: {error}")
        return 2

    if not result["cells"] or not result["named"]:
        print(f"ERROR: {arguments.def_file}: no standard cell named by a unit")
        return 2
    report(result, arguments.def_file, sys.stdout)
    if arguments.report:
        with open(arguments.report, "w") as file:
            report(result, arguments.def_file, file)
    if arguments.json:
        result["source"] = arguments.def_file
        Path(arguments.json).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
