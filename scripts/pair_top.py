#!/usr/bin/env python3
# Top with a wide and a tall block
import argparse
import os
import re
import sys


def netlist_head(path):
    """Module name and ports from the head of a block netlist"""
    module = None
    ports = []
    with open(path) as file:
        for line in file:
            if module is None:
                match = re.match(r"^\s*module\s+(\S+)\s*\(", line)
                if match:
                    module = match.group(1)
                continue
            match = re.match(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, _, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                ports.append((direction, name, width, high, low))
            elif re.match(r"^\s*wire\s", line):
                break
    if module is None or not ports:
        raise SystemExit(f"ERROR: no module with ports at the head of {path}")
    return module, ports


def main():
    parser = argparse.ArgumentParser(description="Write a top that instantiates one wide and one tall block")
    parser.add_argument("--wide", required=True, help="netlist of the wide set")
    parser.add_argument("--tall", required=True, help="netlist of the tall set")
    parser.add_argument("--top", default="pair_top", help="name of the top module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    blocks = []
    for side, path in (("wide", args.wide), ("tall", args.tall)):
        module, ports = netlist_head(path)
        blocks.append((side, module, ports))
        print(f"pair_top: {side} block {module}, {len(ports)} ports, from {os.path.basename(path)}")
    (_, wide_module, wide_ports), (_, tall_module, tall_ports) = blocks
    if [port[:3] for port in wide_ports] != [port[:3] for port in tall_ports]:
        print("ERROR: the two blocks have different ports")
        return 1

    # Share every input, and give each block's outputs top ports of their own
    declarations = []
    top_ports = []
    for direction, name, width, high, low in wide_ports:
        bits = f"[{high}:{low}] " if width else ""
        if direction == "input":
            top_ports.append(name)
            declarations.append(f"  input {bits}{name};")
        else:
            for side in ("wide", "tall"):
                top_ports.append(f"{side}_{name}")
                declarations.append(f"  {direction} {bits}{side}_{name};")
    lines = [f"module {args.top} ({', '.join(top_ports)});"] + declarations
    for side, module, ports in blocks:
        connections = []
        for direction, name, *_ in ports:
            connections.append(f"    .{name}({name if direction == 'input' else side + '_' + name})")
        lines.append(f"  {module} u_{side} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"pair_top: wrote {args.out}, {args.top} with u_wide ({wide_module}) and u_tall ({tall_module}), "
          f"{len(top_ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
