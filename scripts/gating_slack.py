#!/usr/bin/env python3
"""Gating slack by unit from a sign-off run's timing tables."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path


def unit_of(pin):
    name = pin.split("/")[0]
    return name.split(".")[0] if "." in name else "top"


def read_table(path):
    worst = {}
    gates = defaultdict(set)
    rows = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"ERROR {path}:{number}: unparsed slack line")
            _, _, check, _, slack, end, start = fields[:7]
            if not end.endswith("/ENA"):
                continue
            try:
                value = float(slack)
            except ValueError:
                sys.exit(f"ERROR {path}:{number}: slack {slack!r} is no number")
            rows += 1
            unit = "u_clocks (dividers)" if end.startswith("u_clocks.") else unit_of(end)
            gates[unit].add(end)
            key = (unit, check)
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, end, start)
    return worst, gates, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off folder of a run, e.g. BUILD/signoff/trieste_mps")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--name", default="")
    args = parser.parse_args()

    tables = {corner: Path(args.run) / "timing" / args.mode / corner / "sta.tsv" for corner in ("SS", "TT", "FF")}
    for path in tables.values():
        if not path.is_file():
            sys.exit(f"ERROR {path}: missing")

    print(f"Gating slack by unit, {args.mode} mode{', run ' + args.name if args.name else ''} (ps)")
    results = {corner: read_table(path) for corner, path in tables.items()}
    units = sorted(set(unit for worst, _, _ in results.values() for unit, _ in worst))
    if not units:
        sys.exit("ERROR no clock-gate enable among the timed ends")
    failing = 0
    print(f"{'unit':22s} {'gates':>6s} {'setup SS':>9s} {'hold FF':>8s} {'hold SS':>8s}  worst setup path at SS")
    for unit in units:
        setup = results["SS"][0].get((unit, "setup"))
        hold_ff = results["FF"][0].get((unit, "hold"))
        hold_ss = results["SS"][0].get((unit, "hold"))
        if setup is None or hold_ff is None or hold_ss is None:
            sys.exit(f"ERROR {unit}: a corner lacks its enable checks")
        failing += sum(value[0] < 0 for value in (setup, hold_ff, hold_ss))
        print(f"{unit:22s} {len(results['SS'][1][unit]):6d} {setup[0] * 1000:9.1f} {hold_ff[0] * 1000:8.1f}"
              f" {hold_ss[0] * 1000:8.1f}  {setup[2]} to {setup[1]}")
    for corner, (_, _, rows) in results.items():
        print(f"enable checks read at {corner}: {rows}")
    if failing:
        print(f"FAIL {failing} unit and corner figures below zero")
        return 1
    print("PASS no enable below zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
