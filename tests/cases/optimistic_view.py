#!/usr/bin/env python3
"""Copy a hand-off Liberty view with the hold arcs of some input pins lowered,
so that a top reads more hold slack on those pins than the block has: a
deliberately optimistic view for the top check's self-test."""

import argparse
import re
import sys


def lower_hold(lines, pins, delta):
    """Return the lines with every value of the hold_rising constraints of the
    matching pins lowered by delta, and the number of arcs changed."""
    out = []
    pin = None
    timing = None
    in_table = False
    changed = 0
    for line in lines:
        opened = re.match(r'\s*pin\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            pin = opened.group(1)
            timing = None
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            timing = []
        if timing is not None:
            kind = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if kind:
                timing.append(kind.group(1))
        hold = timing is not None and "hold_rising" in timing and pin is not None and pins.fullmatch(pin)
        if hold and re.match(r"\s*(rise|fall)_constraint\s*\(", line):
            in_table = True
            changed += 1
        if in_table and "values" in line or in_table and line.lstrip().startswith('"'):
            line = re.sub(r'"([^"]*)"', lambda m: '"' + ",".join(
                f"{round(float(value) - delta, 4):g}" for value in m.group(1).split(",")) + '"', line)
        if in_table and line.rstrip().endswith("}"):
            in_table = False
        out.append(line)
    return out, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="Liberty view written by make handoff")
    parser.add_argument("target", help="optimistic copy to write")
    parser.add_argument("--pins", required=True, help="regular expression of the pin names whose hold arcs to lower")
    parser.add_argument("--delta", type=float, required=True, help="ps to take off every hold constraint value")
    args = parser.parse_args()
    with open(args.source) as file:
        lines = file.read().splitlines(keepends=True)
    out, changed = lower_hold(lines, re.compile(args.pins), args.delta)
    if changed == 0:
        print(f"ERROR: no hold arc of a pin matching {args.pins} in {args.source}")
        return 2
    with open(args.target, "w") as file:
        file.writelines(out)
    print(f"{args.target}: {changed} hold constraint tables of pins matching {args.pins} lowered by {args.delta:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
