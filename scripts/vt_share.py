#!/usr/bin/env python3
"""Threshold share of the standard cells in a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
MACROS = {"fakeram7_64x256", "fakeram7_64x28"}
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class Unreadable(Exception):
    pass


def def_masters(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise Unreadable("no COMPONENTS section")
    declared = int(match.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} instances, {len(masters)} read")
    return masters


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if not modules or len(re.findall(r"^\s*endmodule\b", text, re.M)) != len(modules):
        raise Unreadable("no complete module")
    masters = []
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in keywords:
            continue
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not head:
            raise Unreadable(f"cannot read the statement '{statement[:60]}'")
        if head.group(1) not in modules:
            masters.append(head.group(1))
    return masters


def count(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(str(error)) from error
    masters = def_masters(text) if path.endswith(".def") else verilog_masters(text)
    counts = Counter()
    physical = 0
    macros = 0
    for master in masters:
        cell = CELL.match(master)
        if master in MACROS:
            macros += 1
        elif cell and PHYSICAL.match(cell.group(1)):
            physical += 1
        elif cell:
            counts[cell.group(2)] += 1
        else:
            raise Unreadable(f"unknown cell {master}")
    return counts, physical, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a Verilog netlist or a DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--report", help="file to write the table to")
    arguments = parser.parse_args()

    print(f"read  {arguments.design}")
    try:
        counts, physical, macros = count(arguments.design)
    except Unreadable as error:
        print(f"ERROR: {arguments.design}: {error}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print(f"ERROR: {arguments.design}: no standard cells")
        return 2

    lines = [f"{'threshold':<10} {'cells':>8} {'share':>7}"]
    for flavour in ("L", "R", "SL", "SRAM"):
        if counts[flavour] or flavour != "SRAM":
            lines.append(f"{NAMES[flavour]:<10} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>6.1f}%")
    lines.append(f"{'total':<10} {total:>8}")
    lines.append(f"not counted: {physical} fill, decap and tap cells, {macros} memories")
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    lines.append(f"{verdict}  SLVT share {share:.1f}%, limit {arguments.limit:g}%")
    print("\n".join(lines))
    if arguments.report:
        Path(arguments.report).write_text(f"{arguments.design}\n" + "\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
