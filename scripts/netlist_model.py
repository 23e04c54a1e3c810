"""Cell kinds from Liberty and connectivity of a flat gate-level netlist.

Shared by power_groups.py and enable_census.py. Every reader raises Unreadable on a line or
statement that it cannot read, and the scripts turn that into a non-zero exit.
"""

import gzip
import re
from collections import defaultdict
from pathlib import Path


class Unreadable(Exception):
    pass


# Liberty

class Cell:
    """A Liberty cell: pin directions, output functions and what kind of cell it is."""

    def __init__(self, name):
        self.name = name
        self.direction = {}        # pin or bus name -> input / output / inout / internal
        self.function = {}         # output pin -> Liberty function text
        self.clock_pins = set()    # pins with 'clock : true'
        self.gate_clock_pin = None  # clock_gate_clock_pin of an integrated clock gate
        self.gate_enable_pins = []  # clock_gate_enable_pin and clock_gate_test_pin
        self.gate_out_pin = None
        self.ff = None             # (state, state_inverted, next_state, clocked_on)
        self.latch = False
        self.memory = False
        self.icg = False

    @property
    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.direction.items() if way in ("output", "inout")]

    @property
    def kind(self):
        """flop, clock_gate, latch, macro, buffer, inverter, tie, logic or physical."""
        if self.memory:
            return "macro"
        if self.icg:
            return "clock_gate"
        if self.ff:
            return "flop"
        if self.latch:
            return "latch"
        outputs = self.outputs
        if not outputs:
            return "physical"
        if len(outputs) == 1 and outputs[0] in self.function:
            text = self.function[outputs[0]].replace(" ", "")
            if len(self.inputs) == 1:
                pin = self.inputs[0]
                if text in (pin, f"({pin})"):
                    return "buffer"
                if text in (f"!{pin}", f"(!{pin})", f"{pin}'", f"({pin}')"):
                    return "inverter"
            if not self.inputs and text in ("0", "1"):
                return "tie"
        return "logic"


_GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")


def _open_text(path):
    path = Path(path)
    try:
        if path.suffix == ".gz":
            return gzip.open(path, "rt", errors="replace").read()
        return path.read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from error


def read_liberty(paths):
    """Cells of all the Liberty files, by name. Only the attributes that say what a pin does are kept."""
    cells = {}
    for path in paths:
        text = _open_text(path)
        # Join continued lines and drop comments, so that one statement is on one line.
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        found = 0
        for number, line in enumerate(text.splitlines(), 1):
            group = _GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).replace('"', "").strip()
                stack.append((kind, name))
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                    found += 1
                elif cell is not None and kind in ("pin", "bus") and stack[-2][0] == "cell":
                    cell.direction.setdefault(name, None)
                elif cell is not None and kind == "ff":
                    states = [part.strip() for part in name.split(",")]
                    cell.ff = [states[0], states[1] if len(states) > 1 else None, None, None]
                elif cell is not None and kind == "latch":
                    cell.latch = True
                elif cell is not None and kind == "memory":
                    cell.memory = True
                line = line[group.end():]
                if "}" not in line:
                    continue
            attribute = _ATTRIBUTE.match(line)
            if attribute and cell is not None and stack:
                key, value = attribute.group(1), attribute.group(2).strip().strip('"')
                kind, name = stack[-1]
                if kind in ("pin", "bus") and stack[-2][0] in ("cell", "bus"):
                    owner = name if stack[-2][0] == "cell" else stack[-2][1]
                    if key == "direction":
                        cell.direction[owner] = value
                    elif key == "function" and kind == "pin" and stack[-2][0] == "cell":
                        cell.function[owner] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(owner)
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell.gate_clock_pin = owner
                    elif key in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                        cell.gate_enable_pins.append(owner)
                    elif key == "clock_gate_out_pin" and value == "true":
                        cell.gate_out_pin = owner
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    cell.icg = True
                elif kind == "ff" and cell.ff is not None:
                    if key == "next_state":
                        cell.ff[2] = value
                    elif key == "clocked_on":
                        cell.ff[3] = value
            for _ in range(line.count("}")):
                if not stack:
                    raise Unreadable(f"{path}:{number}: a closing brace without a group")
                if stack.pop()[0] == "cell":
                    cell = None
        if stack:
            raise Unreadable(f"{path}: ends inside the group {stack[-1][0]}({stack[-1][1]})")
        if not found:
            raise Unreadable(f"{path}: no cell")
    for cell in cells.values():
        cell.direction = {pin: way for pin, way in cell.direction.items() if way is not None}
        if cell.icg and not (cell.gate_clock_pin and cell.gate_out_pin):
            raise Unreadable(f"{cell.name}: a clock gate without its clock or output pin")
    return cells


# Boolean functions of Liberty, evaluated on truth tables held in Python integers

_TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def compile_function(text):
    """A Liberty function as a Python function of a {pin: truth table} dict and the all-ones mask."""
    tokens = [match.group(1) or match.group(2) for match in _TOKEN.finditer(text) if (match.group(1) or match.group(2)).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Precedence: ! and ' bind tightest, then ^, then & or * or juxtaposition, then + or |.
    def unary():
        token = take()
        if token == "!":
            inner = unary()
            node = ("not", inner)
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise Unreadable(f"function '{text}': unbalanced parenthesis")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"\w+$", token):
            node = ("pin", token)
        else:
            raise Unreadable(f"function '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (re.match(r"\w+$", peek()) or peek() in ("(", "!"))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise Unreadable(f"function '{text}': left over '{' '.join(tokens[position:])}'")

    def evaluate(node, values, ones):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return ones if node[1] else 0
        if kind == "not":
            return ones & ~evaluate(node[1], values, ones)
        left, right = evaluate(node[1], values, ones), evaluate(node[2], values, ones)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def pins(node):
        if node[0] == "pin":
            return {node[1]}
        return set().union(*(pins(child) for child in node[1:] if isinstance(child, tuple))) if len(node) > 1 else set()

    function = lambda values, ones: evaluate(tree, values, ones)
    function.pins = pins(tree)
    return function


# Verilog

def _net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text.replace(" ", "")


def _expand(text, buses):
    """A connection as a list of bit nets: a net, a bit, a bus, a constant or a concatenation."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise Unreadable(f"cannot read the concatenation '{text[:60]}'")
        bits = []
        for part in _split_top(text[1:-1]):
            bits.extend(_expand(part, buses))
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        if any(c in "xXzZ" for c in digits):
            return ["1'bx"] * width
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    name = _net_name(text)
    ranged = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if ranged:
        base, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if name in buses:
        high, low = buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def _split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


class Netlist:
    """A flat netlist: instances with their cells and pin connections, ports, and net connectivity."""

    def __init__(self):
        self.instances = {}   # name -> (cell name, {pin: [bit nets]})
        self.ports = {}       # bit net -> input / output / inout
        self.aliases = {}     # net -> net it is assigned from
        self.driver = {}      # net -> (instance, pin) or (None, port)
        self.loads = defaultdict(list)  # net -> [(instance, pin)]

    def canonical(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def read_verilog(path, top=None):
    """A flat structural Verilog netlist with one module (or the module 'top')."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from error
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = list(re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S))
    if not modules:
        raise Unreadable(f"{path}: no complete module")
    if len(re.findall(r"\bmodule\b", text)) != len(modules):
        raise Unreadable(f"{path}: a module without its endmodule")
    chosen = [m for m in modules if top is None or m.group(1) == top]
    if len(chosen) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, cannot pick the top")
    body = chosen[0].group(2)
    netlist = Netlist()
    buses = {}
    header, _, rest = body.partition(";")
    statements = rest.split(";")
    keywords = {"wire", "supply0", "supply1", "tri", "reg"}
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in ("input", "output", "inout"):
            declared = re.fullmatch(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if not declared:
                raise Unreadable(f"{path}: cannot read the declaration '{statement[:60]}'")
            names = [_net_name(name) for name in declared.group(4).split(",")]
            for name in names:
                if declared.group(2) is not None:
                    high, low = int(declared.group(2)), int(declared.group(3))
                    buses[name] = (high, low)
                    for bit in _expand(name, buses):
                        netlist.ports[bit] = first
                else:
                    netlist.ports[name] = first
            continue
        if first in keywords:
            declared = re.fullmatch(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if not declared:
                raise Unreadable(f"{path}: cannot read the declaration '{statement[:60]}'")
            if declared.group(1) is not None:
                for name in declared.group(3).split(","):
                    buses[_net_name(name)] = (int(declared.group(1)), int(declared.group(2)))
            continue
        if first == "assign":
            assigned = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not assigned:
                raise Unreadable(f"{path}: cannot read '{statement[:60]}'")
            left, right = _expand(assigned.group(1), buses), _expand(assigned.group(2), buses)
            if len(left) != len(right):
                raise Unreadable(f"{path}: widths differ in '{statement[:60]}'")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        head = re.fullmatch(r"(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not head:
            raise Unreadable(f"{path}: cannot read the statement '{statement[:60]}'")
        cell, name, connections = head.group(1), head.group(2).lstrip("\\"), head.group(3)
        pins = {}
        for part in _split_top(connections):
            connection = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", part, re.S)
            if not connection:
                raise Unreadable(f"{path}: instance {name}: cannot read the connection '{part.strip()[:60]}'")
            pins[connection.group(1)] = _expand(connection.group(2), buses)
        if name in netlist.instances:
            raise Unreadable(f"{path}: instance {name} twice")
        netlist.instances[name] = (cell, pins)
    return netlist


def connect(netlist, cells):
    """Fill driver and loads of every net from the pin directions of the cells."""
    for port, way in netlist.ports.items():
        if way == "input":
            netlist.driver[port] = (None, port)
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            raise Unreadable(f"instance {name}: no Liberty cell {cell_name}")
        for pin, nets in pins.items():
            way = cell.direction.get(pin)
            if way is None:
                raise Unreadable(f"instance {name}: cell {cell_name} has no pin {pin}")
            for net in nets:
                if net.startswith("1'b"):
                    continue
                net = netlist.canonical(net)
                if way in ("output", "inout"):
                    if net in netlist.driver and netlist.driver[net][0] is not None:
                        raise Unreadable(f"net {net}: two drivers, {netlist.driver[net][0]} and {name}")
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
    return netlist


def pin_net(netlist, instance, pin):
    """The one net on a single-bit pin, or None when it is unconnected or constant."""
    nets = netlist.instances[instance][1].get(pin)
    if not nets:
        return None
    if len(nets) != 1:
        raise Unreadable(f"instance {instance}: pin {pin} holds {len(nets)} bits")
    return None if nets[0].startswith("1'b") else netlist.canonical(nets[0])
