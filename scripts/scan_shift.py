#!/usr/bin/env python3
"""Scan chains of a netlist, and cell models for its shift simulation."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
FLAVOURS = ("R", "L", "SL")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
AND_GATE = re.compile(r"^AND2\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_")
SPARE = re.compile(r"^spare_")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
NET_NAME = re.compile(r"\\(\S+)")


class Broken(Exception):
    pass


def net_name(text):
    text = text.strip()
    escaped = NET_NAME.fullmatch(text)
    return escaped.group(1) if escaped else text


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, and the port aliases of assign statements."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    if not re.search(r"^\s*endmodule\b", text, re.M):
        raise Broken(f"{path} has no endmodule")
    instances = {}
    aliases = {}
    keywords = {"module", "input", "output", "inout", "wire", "reg", "endmodule", "supply0", "supply1"}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in keywords:
            continue
        if first == "assign":
            match = re.fullmatch(r"assign\s+(\S+(?:\s+\S+)?)\s*=\s*(\S+(?:\s+\S+)?)", statement)
            if not match:
                raise Broken(f"cannot read '{statement[:60]}'")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Broken(f"cannot read '{statement[:60]}'")
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
        instances[net_name(match.group(2))] = (match.group(1), pins)
    return instances, aliases


def output_pin(master):
    if SCAN_FLOP.match(master):
        return "QN"
    if BUFFER.match(master) or INVERTER.match(master) or AND_GATE.match(master):
        return "Y"
    return None


class Netlist:
    def __init__(self, path):
        self.instances, self.aliases = read_netlist(path)
        self.loads = defaultdict(list)
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            output = output_pin(master)
            for pin, net in pins.items():
                if pin == output:
                    self.drivers[net] = (name, pin)
                elif output is not None:
                    self.loads[net].append((name, pin))
        # An assign makes its left side a copy of the right
        self.ports_on = defaultdict(list)
        for port, net in self.aliases.items():
            self.ports_on[net].append(port)

    def successors(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters, with their inversion."""
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, inverted = queue.pop()
            for port in self.ports_on.get(current, []) + ([current] if current.startswith("scan_out[") else []):
                found.append(("port", port, inverted))
            for name, pin in self.loads.get(current, []):
                master, pins = self.instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    following = pins.get("Y")
                    if following and following not in seen:
                        seen.add(following)
                        queue.append((following, inverted ^ bool(INVERTER.match(master))))
                elif AND_GATE.match(master) and pin in ("A", "B"):
                    # scan_mode opens the gate in front of each scan output
                    other = pins.get("B" if pin == "A" else "A", "")
                    following = pins.get("Y")
                    if following and following not in seen and self.from_port(other, "scan_mode"):
                        seen.add(following)
                        queue.append((following, inverted))
        return found

    def from_port(self, net, port):
        """Whether a net comes from an input port through buffers only."""
        for _ in range(64):
            if net == port:
                return True
            if net in self.aliases:
                net = self.aliases[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                return False
            master, pins = self.instances[driver[0]]
            if not BUFFER.match(master):
                return False
            net = pins.get("A", "")
        return False

    def predecessor(self, net):
        """The flop whose output reaches a net through buffers and inverters, with the inversion."""
        inverted = 0
        for _ in range(64):
            if net in self.aliases:
                net = self.aliases[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                return None, inverted, net
            name, _ = driver
            master, pins = self.instances[name]
            if SCAN_FLOP.match(master):
                return name, inverted, net
            inverted ^= bool(INVERTER.match(master))
            if AND_GATE.match(master) and self.from_port(pins.get("A", ""), "scan_mode"):
                net = pins.get("B", "")
            else:
                net = pins.get("A", "")
        return None, inverted, net

    def trace(self, index):
        """Follow scan_in[index] to scan_out[index]: length, inversion and a fault or an empty string."""
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        net = start
        length = 0
        inverted = 0
        visited = set()
        while True:
            found = self.successors(net)
            flops = [entry for entry in found if entry[0] == "flop"]
            ports = [entry for entry in found if entry[0] == "port"]
            if len(flops) + len(ports) > 1:
                names = ", ".join(entry[1] for entry in found[:3])
                return length, inverted, f"splits after {length} flops into {names}"
            if ports:
                kind, port, through = ports[0]
                if port != end:
                    return length, inverted, f"ends on {port}"
                return length, inverted ^ through, ""
            if not flops:
                behind, inverted_behind = self.trace_back(end, visited)
                return length + behind, inverted ^ inverted_behind, f"cut after {length} flops at net {net}"
            _, name, through = flops[0]
            if name in visited:
                return length, inverted, f"passes {name} twice"
            visited.add(name)
            length += 1
            # The scan flop has only QN, so every stage inverts
            inverted ^= through ^ 1
            net = self.instances[name][1].get("QN")
            if not net:
                return length, inverted, f"stops at {name}, whose QN is open"

    def trace_back(self, port, visited):
        """Count the flops behind a scan output up to the cut, with their inversion."""
        count = 0
        inverted = 0
        net = port
        while True:
            name, through, _ = self.predecessor(net)
            if name is None or name in visited:
                return count, inverted
            visited.add(name)
            count += 1
            inverted ^= through ^ 1
            net = self.instances[name][1].get("SI", "")


def trace(arguments):
    print(f"read  {arguments.netlist}")
    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, Broken) as error:
        print(f"ERROR: {error}")
        return 2
    spares = sum(1 for name, (master, _) in netlist.instances.items()
                 if SCAN_FLOP.match(master) and SPARE.match(name))
    flops = sum(1 for master, _ in netlist.instances.values() if SCAN_FLOP.match(master)) - spares
    print(f"{len(netlist.instances)} instances, {flops} scan flops, {spares} spare flops off the chains")
    if flops == 0:
        print("ERROR: no scan flop in the netlist")
        return 2

    rows = []
    faults = 0
    chained = 0
    print(f"{'chain':>5} {'length':>7} {'inverts':>8}  structure")
    for index in range(CHAINS):
        length, inverted, fault = netlist.trace(index)
        rows.append(f"{index} {length} {inverted} {0 if fault else 1}")
        faults += bool(fault)
        chained += length
        print(f"{index:>5} {length:>7} {'yes' if inverted else 'no':>8}  {fault or 'whole'}")
    print(f"{chained} of {flops} scan flops on the chains")
    if chained != flops:
        print(f"FAIL  {flops - chained} scan flops are on no chain")
        faults += 1
    Path(arguments.out).write_text("\n".join(rows) + "\n")
    print(f"wrote {arguments.out}")
    return 1 if faults else 0


def cells(arguments):
    """Copy the kit's RVT models under each threshold's names, with a delay on the flops' outputs."""
    source = Path(arguments.models)
    files = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not files:
        print(f"ERROR: no cell models in {source}")
        return 2
    output = Path(arguments.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    parts = []
    for path in files:
        print(f"read  {path}")
        text = path.read_text()
        # Delay the flop outputs by one step. The tree's buffers switch in zero time, so a flop on a
        # deeper branch would otherwise sample its neighbour's new value on the same edge.
        text, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);", text, flags=re.M)
        if "SEQ" in path.name and delayed == 0:
            print(f"ERROR: no flop output found in {path}")
            return 2
        for flavour in FLAVOURS:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    output.write_text("\n".join(parts))
    print(f"wrote {output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="trace the 16 chains of a netlist")
    tracing.add_argument("netlist")
    tracing.add_argument("--out", required=True, help="chain table for the testbench")
    modelling = commands.add_parser("cells", help="write the cell models of every threshold")
    modelling.add_argument("--models", required=True, help="folder of the kit's Verilog models")
    modelling.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return trace(arguments) if arguments.command == "trace" else cells(arguments)


if __name__ == "__main__":
    sys.exit(main())
