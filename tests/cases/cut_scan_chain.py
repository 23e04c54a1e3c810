#!/usr/bin/env python3
"""Copy a netlist with one scan chain cut in the middle."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=5)
    arguments = parser.parse_args()

    # Walk the chain to its middle flop
    netlist = scan_shift.Netlist(arguments.netlist)
    length, _, fault = netlist.trace(arguments.chain)
    if fault or length < 3:
        print(f"ERROR: chain {arguments.chain} is not whole in {arguments.netlist}: {fault}")
        return 2
    net = f"scan_in[{arguments.chain}]"
    for _ in range(length // 2):
        flops = [entry for entry in netlist.successors(net) if entry[0] == "flop"]
        name = flops[0][1]
        net = netlist.instances[name][1]["QN"]

    # Tie that flop's scan input low
    text = Path(arguments.netlist).read_text()
    escaped = re.escape(name)
    statement = re.search(rf"(\\{escaped}\s|\b{escaped}\b)\s*\(.*?\);", text, re.S)
    if not statement:
        print(f"ERROR: instance {name} not found in the text of {arguments.netlist}")
        return 2
    body, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]*)\s*\)", ".SI(1'b0)", statement.group(0))
    if count != 1:
        print(f"ERROR: {name} has {count} SI connections")
        return 2
    Path(arguments.copy).write_text(text[:statement.start()] + body + text[statement.end():])
    print(f"cut chain {arguments.chain} at flop {length // 2} of {length}: {name} takes SI from 1'b0")
    print(f"wrote {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
