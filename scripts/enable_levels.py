#!/usr/bin/env python3
"""Logic levels in front of each clock gate's enable, in a synthesized netlist.

Usage: python3 scripts/enable_levels.py NETLIST [INSTANCE_PREFIX]

For every integrated clock gate (an ICG cell) whose instance name starts with
INSTANCE_PREFIX, prints the number of cells on the longest path from a
register, a macro or a port to the gate's ENA pin, and the registers and ports
at the start of those paths (bit indices folded). Inverters behind a flop's QN
output and fan-out buffers count as levels. The design's units use this to
report the enable source and depth of each gated group (units description,
Register clock gating). Exits 2 when the netlist cannot be read or holds no
matching gate.
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "CO", "S"}
START_CELLS = ("DFF", "SDF", "ICG", "fakeram", "TIE")
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def read_netlist(path, top):
    text = open(path).read()
    start = text.find(f"module {top}")
    if start < 0:
        raise ValueError(f"no module {top} in {path}")
    cells, drivers = {}, {}
    for match in INSTANCE.finditer(text[start:]):
        kind, name, pins = match.groups()
        if kind in ("input", "output", "wire", "module"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name] = (kind, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return cells, drivers


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    prefix = sys.argv[2] if len(sys.argv) > 2 else ""
    try:
        cells, drivers = read_netlist(sys.argv[1], "trieste_mps")
    except (OSError, ValueError) as error:
        print(f"enable_levels: {error}", file=sys.stderr)
        return 2
    sys.setrecursionlimit(200000)
    memo = {}

    def depth(net):
        if net in memo:
            return memo[net]
        driver = drivers.get(net)
        if driver is None:
            memo[net] = (0, {net})
            return memo[net]
        kind, connections = cells[driver]
        if kind.startswith(START_CELLS):
            memo[net] = (0, {driver})
            return memo[net]
        memo[net] = (0, set())
        levels, starts = 0, set()
        for pin, source in connections.items():
            if pin in OUTPUT_PINS:
                continue
            source_levels, source_starts = depth(source)
            levels = max(levels, source_levels)
            starts |= source_starts
        memo[net] = (levels + 1, starts)
        return memo[net]

    found = 0
    for name, (kind, connections) in sorted(cells.items()):
        plain = name.lstrip("\\")
        if not kind.startswith("ICG") or not plain.startswith(prefix):
            continue
        found += 1
        levels, starts = depth(connections.get("ENA", ""))
        folded = sorted({re.sub(r"\[\d+\]", "[]", re.sub(r"\$_.*", "", s.lstrip("\\"))) for s in starts})
        print(f"{plain} levels={levels} sources={' '.join(folded)}")
    if found == 0:
        print(f"enable_levels: no clock gate starts with '{prefix}'", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
