#!/usr/bin/env python3
"""Give one instance of a netlist another cell with the same pins, for the view equivalence self-test."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: swap_cell.py IN.v OUT.v CELL NEW_CELL")
    source, target, cell, new_cell = sys.argv[1:]
    pattern = re.compile(rf"^(\s*){re.escape(cell)}(\s+\S+\s*\()", re.M)
    with open(source) as file:
        text = file.read()
    match = pattern.search(text)
    if not match:
        sys.exit(f"ERROR: no instance of {cell} in {source}")
    instance = match.group(2).strip(" (")
    text = text[: match.start()] + match.group(1) + new_cell + match.group(2) + text[match.end():]
    with open(target, "w") as file:
        file.write(text)
    print(f"swapped {instance}: {cell} to {new_cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
