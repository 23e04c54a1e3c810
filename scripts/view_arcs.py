#!/usr/bin/env python3
"""Timing arcs of the ports of a hand-off Liberty view."""

import argparse
import re
import sys
from collections import defaultdict

INPUT_CHECKS = {"setup_rising", "hold_rising"}
OUTPUT_ARCS = {"rising_edge"}


def read_pins(path):
    """Return {pin: [direction, {(related pin, timing type)}]} of the view's one cell."""
    pins = {}
    with open(path) as file:
        text = file.read()
    if len(re.findall(r"^\s*cell\s*\(", text, re.M)) != 1:
        raise ValueError(f"{path} does not hold exactly one cell")
    stack = []
    pin = None
    arc = {}
    for line in text.splitlines():
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            group, name = opened.groups()
            stack.append(group)
            if group == "pin":
                pin = name
                pins[pin] = [None, set()]
            elif group == "timing" and pin:
                arc = {}
            continue
        attribute = re.match(r'\s*(direction|related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', line)
        if attribute and pin:
            key, value = attribute.groups()
            if key == "direction" and stack[-1] == "pin":
                pins[pin][0] = value
            elif stack[-1] == "timing":
                arc[key] = value
        for _ in range(line.count("}")):
            if not stack:
                raise ValueError(f"unbalanced braces in {path}")
            group = stack.pop()
            if group == "timing" and pin:
                pins[pin][1].add((arc.get("related_pin"), arc.get("timing_type")))
            elif group == "pin":
                pin = None
    if stack:
        raise ValueError(f"unbalanced braces in {path}")
    if not pins:
        raise ValueError(f"no pin in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="Liberty file written by make handoff")
    parser.add_argument("--clock", default="clk_core", help="clock pin that every required arc relates to")
    parser.add_argument("--require", action="append", default=[], metavar="GROUP=COUNT",
                        help="port group whose COUNT ports must all have arcs, such as scan_out=16")
    args = parser.parse_args()

    try:
        pins = read_pins(args.view)
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2

    # Sort the ports into groups by name, and count those with arcs to the clock
    groups = defaultdict(lambda: {"direction": None, "ports": 0, "timed": 0})
    for name, (direction, arcs) in pins.items():
        group = groups[re.sub(r"\[\d+\]$", "", name)]
        group["direction"] = direction
        group["ports"] += 1
        types = {kind for related, kind in arcs if related == args.clock}
        wanted = INPUT_CHECKS if direction == "input" else OUTPUT_ARCS
        if wanted <= types:
            group["timed"] += 1

    print(f"Ports of {args.view} with arcs to {args.clock}")
    print(f"{'group':<20} {'direction':<9} {'ports':>6} {'timed':>6}")
    for name in sorted(groups):
        group = groups[name]
        print(f"{name:<20} {group['direction'] or '-':<9} {group['ports']:>6} {group['timed']:>6}")

    # Judge the required groups
    misses = []
    for requirement in args.require:
        name, _, count = requirement.partition("=")
        if not count.isdigit():
            print(f"ERROR: --require wants GROUP=COUNT, not {requirement}")
            return 2
        group = groups.get(name)
        kind = "setup and hold arc" if group and group["direction"] == "input" else "clock-to-output arc"
        if group is None or group["ports"] != int(count):
            misses.append(f"{name}: {group['ports'] if group else 0} ports, not {count}")
        elif group["timed"] != group["ports"]:
            misses.append(f"{name}: {group['timed']} of {group['ports']} ports have a {kind} to {args.clock}")
    for miss in misses:
        print(f"FAIL  {miss}")
    print(f"view arcs: {'PASS' if not misses else 'FAIL'}, {len(args.require)} groups required, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
