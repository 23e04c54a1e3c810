#!/usr/bin/env python3
"""Bad copies of a DEF for the clock report's self-test."""

import argparse
import re
import sys
from pathlib import Path

DIVIDER_GATES = {"u_clocks.u_gate_h.u_icg", "u_clocks.u_gate_dfi.u_icg"}


def register_gate(text):
    """The first register clock gate among the components: an ICG other than the divider gates."""
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(ICG\S*)\s", text, re.M):
        if name.replace("\\", "") not in DIVIDER_GATES:
            return name
    raise SystemExit("ERROR: no register clock gate in the DEF")


def move_pin(text, instance, pin, net_with):
    """Take INSTANCE/PIN off its net and put it on the net that holds the connection NET_WITH."""
    connection = re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)")
    text, count = connection.subn("", text, count=1)
    if count == 0:
        raise SystemExit(f"ERROR: no pin {instance}/{pin} on a net")
    match = re.search(rf"^(\s*-\s+\S+)(?=(?:\s*\([^)]*\))*?\s*{re.escape(net_with)})", text, re.M)
    if not match:
        raise SystemExit(f"ERROR: no net holds {net_with}")
    return text[:match.end(1)] + f" ( {instance} {pin} )" + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("edit", choices=["gate-on-port"])
    arguments = parser.parse_args()
    text = Path(arguments.def_file).read_text()

    # Hang a register clock gate straight from the clk_core port, above the tree
    gate = register_gate(text)
    text = move_pin(text, gate, "CLK", "( PIN clk_core )")
    Path(arguments.out).write_text(text)
    print(gate.replace("\\", ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
