#!/usr/bin/env python3
"""Cell census of a flat gate-level netlist."""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty

class LibCell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}
        self.flop = False
        self.latch = False
        self.clock_gate = False
        self.memory = False

    def outputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "output"]

    def inputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "input"]


GROUP = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?(.*?)\"?\s*;?\s*$")
PIN_KEYS = {"direction", "function", "clock", "bus_type", "clock_gate_enable_pin",
            "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                parse_liberty(handle, cells, path)
        except OSError as error:
            raise Unreadable(f"cannot read Liberty {path}: {error}")
    if not cells:
        raise Unreadable("no cells in the Liberty files given")
    return cells


def parse_liberty(handle, cells, path):
    stack = []
    types = {}
    cell = None
    pin = None
    type_name = None
    for line in handle:
        if "/*" in line:
            line = re.sub(r"/\*.*?\*/", "", line)
        header = GROUP.match(line)
        if header:
            kind, name = header.group(1), header.group(2).strip().strip('"')
            depth = len(stack)
            stack.append(kind)
            stack.extend([None] * (line.count("{") - 1))
            if kind == "cell" and depth == 1:
                cell = cells.setdefault(name, LibCell(name))
            elif cell is not None and depth == 2 and kind in ("pin", "bus"):
                pin = cell.pins.setdefault(name, {"direction": None, "width": 1})
            elif cell is not None and depth == 2:
                if kind in ("ff", "ff_bank"):
                    cell.flop = True
                elif kind in ("latch", "latch_bank"):
                    cell.latch = True
                elif kind == "memory":
                    cell.memory = True
            elif kind == "type" and depth == 1:
                type_name = name
                types[type_name] = 1
        else:
            stack.extend([None] * line.count("{"))
            attribute = ATTRIBUTE.match(line)
            if attribute:
                key, value = attribute.group(1), attribute.group(2).strip()
                group = stack[-1] if stack else None
                if group == "cell" and cell is not None:
                    if key == "area":
                        cell.area = float(value)
                    elif key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                elif group in ("pin", "bus") and pin is not None and key in PIN_KEYS:
                    if key == "bus_type":
                        if value not in types:
                            raise Unreadable(f"{path}: bus type {value} of {cell.name} is not defined")
                        pin["width"] = types[value]
                    else:
                        pin[key] = value
                elif group == "type" and key == "bit_width":
                    types[type_name] = int(value)
        for _ in range(line.count("}")):
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            kind = stack.pop()
            depth = len(stack)
            if depth == 1 and kind == "cell":
                cell = None
            elif depth == 2 and kind in ("pin", "bus"):
                pin = None
    if stack:
        raise Unreadable(f"{path}: file ends inside a group")


def cell_kind(cell):
    if cell.memory:
        return "SRAM macros"
    if cell.clock_gate:
        return "clock gates"
    if cell.flop:
        return "flops"
    if cell.latch:
        return "other"
    outputs = cell.outputs()
    inputs = cell.inputs()
    functions = [cell.pins[pin].get("function", "").replace(" ", "") for pin in outputs]
    if len(outputs) == 1 and not inputs and functions[0] in ("0", "1"):
        return "ties"
    if len(outputs) == 1 and len(inputs) == 1:
        if functions[0] in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
            return "inverters"
        if functions[0] in (inputs[0], f"({inputs[0]})"):
            return "buffers"
    if outputs and all(functions):
        return "logic"
    return "other"


# ---------------------------------------------------------------------------
# Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=\#])
  | (?P<other>.)
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Instance:
    __slots__ = ("name", "master", "pins", "spans", "position", "end")

    def __init__(self, name, master, position):
        self.name = name
        self.master = master
        self.pins = {}
        self.spans = {}
        self.position = position
        self.end = None


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []
        self.source = None
        self.text = ""

    def where(self, instance):
        return f"{self.source}:{self.text.count(chr(10), 0, instance.position) + 1}"


class Parser:
    def __init__(self, text, source):
        self.text = text
        self.source = source
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.fail(f"unexpected character {match.group()!r}", match.start())
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value, match.start()))
        self.index = 0

    def line_of(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, message, position=None):
        if position is None:
            position = self.tokens[self.index][2] if self.index < len(self.tokens) else len(self.text)
        raise Unreadable(f"{self.source}:{self.line_of(position)}: {message}")

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] is None:
            self.fail("netlist ends early")
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            self.fail(f"expected {wanted!r}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def parse(self):
        netlist = Netlist()
        netlist.source = self.source
        netlist.text = self.text
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                self.fail(f"expected a module, found {self.peek()[1]!r}")
            if netlist.module is not None:
                self.fail("more than one module: the census takes a flat netlist")
            self.parse_module(netlist)
        if netlist.module is None:
            raise Unreadable(f"{self.source}: no module")
        return netlist

    def parse_module(self, netlist):
        self.take("module")
        netlist.module = self.take(kind="name")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DECLARATIONS:
                    self.fail("ANSI port declarations are not read")
                self.take(kind="name")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, position = self.peek()
            if kind is None:
                self.fail("module has no endmodule")
            if value == "endmodule":
                self.take("endmodule")
                return
            if value in DECLARATIONS:
                self.parse_declaration(netlist)
            elif value == "assign":
                self.parse_assign(netlist)
            elif kind == "name":
                self.parse_instance(netlist)
            else:
                self.fail(f"statement not read: {value!r}")

    def parse_range(self):
        self.take("[")
        msb = int(self.take(kind="number"))
        self.take(":")
        lsb = int(self.take(kind="number"))
        self.take("]")
        return msb, lsb

    def parse_declaration(self, netlist):
        direction = self.take()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        bounds = self.parse_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")
            if bounds:
                netlist.vectors[name] = bounds
            if direction in ("input", "output", "inout"):
                netlist.ports[name] = direction
            elif direction in ("supply0", "supply1"):
                netlist.aliases.append((name, "1'b0" if direction == "supply0" else "1'b1"))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def parse_assign(self, netlist):
        self.take("assign")
        while True:
            left = self.parse_expression(netlist)
            self.take("=")
            right = self.parse_expression(netlist)
            if len(left) != len(right):
                self.fail(f"assign of {len(right)} bits to {len(left)} bits")
            netlist.aliases.extend(zip(left, right))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def parse_instance(self, netlist):
        position = self.peek()[2]
        master = self.take(kind="name")
        if self.peek()[1] == "#":
            self.fail(f"parameters of instance of {master} are not read")
        if self.peek()[0] != "name" or self.peek(1)[1] not in ("(", "["):
            self.fail(f"statement not read, starting {master!r}", position)
        name = self.take(kind="name")
        if self.peek()[1] == "[":
            self.fail(f"instance array {name} is not read")
        instance = Instance(name, master, position)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name}: connections by position are not read")
            self.take(".")
            pin = self.take(kind="name")
            if pin in instance.pins:
                self.fail(f"instance {name}: pin {pin} connected twice")
            self.take("(")
            start = self.peek()[2]
            instance.pins[pin] = self.parse_expression(netlist) if self.peek()[1] != ")" else []
            instance.spans[pin] = (start, self.peek()[2])
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                self.fail(f"instance {name}: expected ',' or ')', found {self.peek()[1]!r}")
        self.take(")")
        instance.end = self.peek()[2] + 1
        self.take(";")
        netlist.instances.append(instance)

    def parse_expression(self, netlist):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take(kind="number"))
                inner = self.parse_expression(netlist)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.parse_expression(netlist))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            return constant_bits(self.take(), self)
        if kind == "name":
            name = self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take(kind="number"))
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take(kind="number"))
                    self.take("]")
                    return bit_names(name, msb, lsb)
                self.take("]")
                return [f"{name}[{msb}]"]
            if name in netlist.vectors:
                return bit_names(name, *netlist.vectors[name])
            return [name]
        self.fail(f"expression not read: {value!r}")


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def constant_bits(text, parser):
    if "'" not in text:
        parser.fail(f"unsized constant {text} is not read")
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        parser.fail(f"constant {text} is not read")
    bits = "".join(("x" * width) if digit in "xz?" else format(int(digit, 16), f"0{width}b") for digit in digits)
    size = int(size) if size else len(bits)
    bits = bits[-size:].rjust(size, "0")
    return [f"1'b{bit}" for bit in bits]


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read netlist {path}: {error}")
    return Parser(text, path).parse()


# ---------------------------------------------------------------------------
# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pin_nets = {}

        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            a, b = root(left), root(right)
            if a != b:
                if b.startswith("1'b"):
                    a, b = b, a
                parent[b] = a
        self.root = root

        for name, direction in netlist.ports.items():
            bits = bit_names(name, *netlist.vectors[name]) if name in netlist.vectors else [name]
            for bit in bits:
                net = root(bit)
                if direction == "input":
                    self.drivers[net].append(("port", bit, None))
                elif direction == "output":
                    self.loads[net].append(("port", bit, None))
                else:
                    raise Unreadable(f"{netlist.source}: inout port {name} is not read")

        for instance in netlist.instances:
            cell = cells.get(instance.master)
            if cell is None:
                raise Unreadable(f"{netlist.where(instance)}: master {instance.master} of "
                                 f"{instance.name} is in no Liberty file given")
            if cell.area is None:
                raise Unreadable(f"master {instance.master} has no area in its Liberty")
            for pin, bits in instance.pins.items():
                info = cell.pins.get(pin)
                if info is None or info["direction"] not in ("input", "output"):
                    raise Unreadable(f"{netlist.where(instance)}: {instance.name} connects pin {pin}, "
                                     f"which {instance.master} has not as input or output")
                if bits and len(bits) != info["width"]:
                    raise Unreadable(f"{netlist.where(instance)}: {instance.name} pin {pin} takes "
                                     f"{info['width']} bits, {len(bits)} given")
                nets = [root(bit) for bit in bits]
                self.pin_nets[(instance.name, pin)] = nets
                for net in nets:
                    if info["direction"] == "output":
                        self.drivers[net].append(("cell", instance, pin))
                    else:
                        self.loads[net].append(("cell", instance, pin))

        several = [net for net, drivers in self.drivers.items() if len(drivers) > 1]
        if several:
            raise Unreadable(f"{netlist.source}: {len(several)} nets with several drivers, such as {several[0]}")

        self.kinds = {name: cell_kind(cell) for name, cell in cells.items()}
        self.counterparts = {}

    def kind(self, instance):
        return self.kinds[instance.master]

    def area(self, instance):
        return self.cells[instance.master].area

    def net(self, instance, pin):
        nets = self.pin_nets.get((instance.name, pin), [])
        return nets[0] if nets else None

    def driver(self, net):
        if net.startswith("1'b"):
            return ("constant", net, None)
        drivers = self.drivers.get(net)
        return drivers[0] if drivers else None


# ---------------------------------------------------------------------------
# Census

KINDS = ["flops", "clock gates", "inverters", "buffers", "logic", "SRAM macros", "ties", "other"]
ROLES = ["hold", "clkbuf", "rebuffer", "input", "output", "scan_enable_", "spare", "split", "load_slew"]
LOAD_ORDER = ["flop D", "flop SI/SE", "flop clock", "flop set/reset", "SRAM pin", "output port",
              "clock gate enable", "clock gate clock", "inverter", "buffer", "logic", "other", "nothing"]
PAIRS = {"NAND2": "AND2", "AND2": "NAND2", "NOR2": "OR2", "OR2": "NOR2", "XOR2": "XNOR2", "XNOR2": "XOR2"}
FAMILY = re.compile(r"^([A-Z]+[0-9]*)(x\w*)_ASAP7_75t_(\w+)$")
DONT_USE = re.compile(r"x1p|xp")


def driver_kind(design, net):
    driver = design.driver(net) if net else None
    if driver is None:
        return "undriven"
    kind, instance, pin = driver
    if kind == "port":
        return "input port"
    if kind == "constant":
        return "constant"
    cell_kind_ = design.kind(instance)
    return {"flops": f"flop {pin}", "SRAM macros": "SRAM output", "clock gates": "clock gate",
            "inverters": "inverter", "buffers": "buffer", "ties": "tie", "logic": "logic"}.get(cell_kind_, "other")


def load_kind(design, load):
    kind, instance, pin = load
    if kind == "port":
        return "output port"
    cell = design.cells[instance.master]
    cell_kind_ = design.kind(instance)
    if cell_kind_ == "flops":
        if pin == "D":
            return "flop D"
        if pin in ("SI", "SE"):
            return "flop SI/SE"
        if cell.pins[pin].get("clock") == "true":
            return "flop clock"
        return "flop set/reset"
    if cell_kind_ == "clock gates":
        return "clock gate clock" if cell.pins[pin].get("clock") == "true" else "clock gate enable"
    if cell_kind_ == "SRAM macros":
        return "SRAM pin"
    return {"inverters": "inverter", "buffers": "buffer", "logic": "logic"}.get(cell_kind_, "other")


def kinds_table(design):
    count = Counter()
    area = Counter()
    flops = Counter()
    flop_area = Counter()
    for instance in design.netlist.instances:
        kind = design.kind(instance)
        count[kind] += 1
        area[kind] += design.area(instance)
        if kind == "flops":
            flops[instance.master] += 1
            flop_area[instance.master] += design.area(instance)
    return count, area, flops, flop_area


def role_of(name):
    for role in ROLES:
        if name.startswith(role):
            return role + "*"
    return "other names"


def inverter_sides(design):
    rows = Counter()
    area = Counter()
    links = []
    for instance in design.netlist.instances:
        if design.kind(instance) != "inverters":
            continue
        cell = design.cells[instance.master]
        source = driver_kind(design, design.net(instance, cell.inputs()[0]))
        out = design.net(instance, cell.outputs()[0])
        loads = design.loads.get(out, []) if out else []
        kinds = {load_kind(design, load) for load in loads} or {"nothing"}
        side = " + ".join(kind for kind in LOAD_ORDER if kind in kinds)
        rows[(source, side)] += 1
        area[(source, side)] += design.area(instance)
        if source == "flop QN" and kinds == {"flop D"}:
            links.append(instance)
    return rows, area, links


def counterpart(design, master):
    if master not in design.counterparts:
        design.counterparts[master] = find_counterpart(design, master)
    return design.counterparts[master]


def find_counterpart(design, master):
    match = FAMILY.match(master)
    if not match:
        return None
    other = PAIRS.get(match.group(1))
    if other is None:
        return None
    candidates = []
    for name, cell in design.cells.items():
        found = FAMILY.match(name)
        if found and found.group(1) == other and found.group(3) == match.group(3) \
                and not DONT_USE.search(found.group(2)):
            candidates.append((cell.area, name))
    return min(candidates)[1] if candidates else None


def complement_chains(design):
    """Registers that lose an inverter behind QN and one in front of D."""
    chains = []
    claimed = set()
    for flop in design.netlist.instances:
        if design.kind(flop) != "flops" or "QN" not in flop.pins or "D" not in flop.pins:
            continue
        out = design.net(flop, "QN")
        if out is None:
            continue
        readers = [load for load in design.loads.get(out, []) if not (
            load[0] == "cell" and design.kind(load[1]) == "flops" and load[2] in ("SI", "SE"))]
        if len(readers) != 1 or readers[0][0] != "cell" or design.kind(readers[0][1]) != "inverters":
            continue
        behind = readers[0][1]
        data = design.net(flop, "D")
        driver = design.driver(data) if data else None
        if driver is None or driver[0] != "cell" or len(design.loads.get(data, [])) != 1:
            continue
        front = driver[1]

        # Take each cell for one register only, the first in netlist order
        if behind.name in claimed or front.name in claimed:
            continue
        saved = design.area(behind)
        if design.kind(front) == "inverters":
            change = "INV removed"
            saved += design.area(front)
        else:
            other = counterpart(design, front.master)
            if other is None:
                continue
            family = FAMILY.match(front.master).group(1)
            change = f"{family} to {PAIRS[family]}"
            saved += design.area(front) - design.cells[other].area
        claimed.update((behind.name, front.name))
        chains.append((flop, behind, front, change, saved))
    return chains


def print_census(design, out):
    netlist = design.netlist
    count, area, flops, flop_area = kinds_table(design)
    total = sum(count.values())
    out.write(f"cell census of {netlist.source} (module {netlist.module})\n")
    out.write(f"{total} cells, {sum(area.values()):.3f} um2\n\n")

    out.write("cells by kind\n")
    out.write(f"  {'kind':<40} {'count':>8} {'area um2':>12}\n")
    for kind in KINDS:
        out.write(f"  {kind:<40} {count[kind]:>8} {area[kind]:>12.3f}\n")
        if kind == "flops":
            for master in sorted(flops, key=lambda name: -flops[name]):
                out.write(f"    {master:<38} {flops[master]:>8} {flop_area[master]:>12.3f}\n")
    standard = total - count["SRAM macros"]
    standard_area = sum(area.values()) - area["SRAM macros"]
    out.write(f"  {'standard cells (macros apart)':<40} {standard:>8} {standard_area:>12.3f}\n")
    out.write(f"  {'all cells':<40} {total:>8} {sum(area.values()):>12.3f}\n\n")

    roles = Counter()
    role_area = Counter()
    for instance in netlist.instances:
        if design.kind(instance) == "buffers":
            role = role_of(instance.name)
            roles[role] += 1
            role_area[role] += design.area(instance)
    out.write("buffers by instance name\n")
    out.write(f"  {'name':<40} {'count':>8} {'area um2':>12}\n")
    for role in [role + "*" for role in ROLES] + ["other names"]:
        out.write(f"  {role:<40} {roles[role]:>8} {role_area[role]:>12.3f}\n")
    out.write("\n")

    rows, row_area, links = inverter_sides(design)
    out.write("inverters by driver and loads\n")
    out.write(f"  {'driver -> loads':<60} {'count':>8} {'area um2':>12}\n")
    for key in sorted(rows, key=lambda key: (-rows[key], key)):
        label = f"{key[0]} -> {key[1]}"
        out.write(f"  {label:<60} {rows[key]:>8} {row_area[key]:>12.3f}\n")
    out.write(f"  {'all inverters':<60} {sum(rows.values()):>8} {sum(row_area.values()):>12.3f}\n\n")

    link_area = sum(design.area(instance) for instance in links)
    out.write(f"register-to-register inverters (flop QN -> INV -> flop D only): {len(links)}, {link_area:.3f} um2\n\n")

    chains = complement_chains(design)
    by_change = Counter(change for _, _, _, change, _ in chains)
    saved_by_change = Counter()
    for _, _, _, change, saved in chains:
        saved_by_change[change] += saved
    out.write("registers whose complement loses an inverter at both ends\n")
    out.write("  (QN read by one inverter alone, scan SI and SE aside; D from a single-fanout gate)\n")
    out.write(f"  {'gate in front of D':<40} {'registers':>9} {'saved um2':>12}\n")
    for change in sorted(by_change):
        out.write(f"  {change:<40} {by_change[change]:>9} {saved_by_change[change]:>12.3f}\n")
    out.write(f"  {'all':<40} {len(chains):>9} {sum(saved_by_change.values()):>12.3f}\n")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Cells by kind, buffers by name and inverters by what they connect.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that give the masters")
    parser.add_argument("--chains", help="write the registers of the chains here, one a line")
    args = parser.parse_args()
    try:
        cells = read_liberty(args.liberty)
        design = Design(read_netlist(args.netlist), cells)
        chains = print_census(design, sys.stdout)
    except Unreadable as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    if args.chains:
        with open(args.chains, "w") as handle:
            for flop, behind, front, change, saved in chains:
                handle.write(f"{flop.name} {behind.name} {front.name} {change} {saved:.5f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
