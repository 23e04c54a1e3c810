#!/usr/bin/env python3
"""Swap the places of two pins in a copy of a DEF, for the floorplan check's self-test."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: swap_pins.py IN.def OUT.def PIN PIN")
    text = Path(sys.argv[1]).read_text()
    places = {}
    for name in sys.argv[3:5]:
        block = re.search(rf"^\s*- {re.escape(name)} \+ NET .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)",
                          text, re.M | re.S)
        if not block:
            sys.exit(f"ERROR: no placed pin {name}")
        places[name] = (block.start(1), block.end(2), block.group(1), block.group(2))
    first, second = (places[name] for name in sys.argv[3:5])
    edits = sorted([(first[0], first[1], f"{second[2]} {second[3]}"), (second[0], second[1], f"{first[2]} {first[3]}")],
                   reverse=True)
    for start, end, value in edits:
        text = text[:start] + value + text[end:]
    Path(sys.argv[2]).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
