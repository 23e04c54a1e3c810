#!/usr/bin/env python3
"""Clock pins to observe at the near and far ends of each clock tree.

Probes stand on ungated leaves only: a register behind a register clock gate
does not rise while its gate is closed, and the testbench expects a rise of
each probe's clock on every edge. A probe forced onto a gated leaf is refused.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Import the netlist reader of the scan check without leaving a byte-code folder in scripts/
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Broken, read_netlist  # noqa: E402

TREE_CELL = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
GATES = {"clk_h": "u_clocks.u_gate_h.u_icg", "clk_dfi": "u_clocks.u_gate_dfi.u_icg"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PORT_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+")
PORT_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_placement(path, wanted, port):
    """Origins in um of the wanted components, and of one port."""
    places = {}
    port_place = None
    section = None
    current_port = None
    units = 1000.0
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif line.startswith("NETS"):
                break
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    if name in wanted:
                        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "pins":
                match = PORT_START.match(line)
                if match:
                    current_port = match.group(1)
                match = PORT_PLACE.search(line)
                if match and current_port == port and port_place is None:
                    port_place = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places, port_place


def gated_registers(instances, loads, gates):
    """Register clock pins behind the given register clock gates, also behind gates below them: {pin: gate}."""
    gated = {}
    pending = list(gates)
    seen = set()
    while pending:
        gate = pending.pop()
        if gate in seen:
            continue
        seen.add(gate)
        sinks, _ = trace_tree(instances, loads, instances[gate][1].get("GCLK"))
        for name, pin, master, _, _ in sinks:
            if CLOCK_GATE.match(master):
                pending.append(name)
            elif pin == "CLK":
                gated[f"{name}/{pin}"] = gate
    return gated


def trace_tree(instances, loads, root_net):
    """Clock pins below a net through buffers and inverters, with their depth and inversion."""
    sinks = []
    strays = []
    queue = [(root_net, 0, False)]
    seen = {root_net}
    while queue:
        net, depth, inverted = queue.pop()
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if TREE_CELL.match(master) and pin == "A":
                following = pins.get("Y")
                if following and following not in seen:
                    seen.add(following)
                    queue.append((following, depth + 1, inverted ^ bool(INVERTER.match(master))))
            elif pin in ("CLK", "clk"):
                sinks.append((name, pin, master, depth, inverted))
            else:
                strays.append(f"{name}/{pin} ({master})")
    return sinks, strays


def pick(arguments):
    instances, aliases = read_netlist(arguments.netlist)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"):
                loads[net].append((name, pin))
    faults = []

    # Trace each tree from its root
    roots = {"clk_core": ("clk_core", None)}
    for clock, gate in GATES.items():
        if gate not in instances or not CLOCK_GATE.match(instances[gate][0]):
            raise Broken(f"no divider gate {gate} in {arguments.netlist}")
        roots[clock] = (instances[gate][1].get("GCLK"), gate)
    trees = {}
    gated = {}
    for clock, (net, gate) in roots.items():
        sinks, strays = trace_tree(instances, loads, net)
        registers = [sink for sink in sinks if not CLOCK_GATE.match(sink[2]) and sink[1] == "CLK"]
        gates = [sink[0] for sink in sinks if CLOCK_GATE.match(sink[2]) and sink[0] not in GATES.values()]
        behind = gated_registers(instances, loads, gates)
        gated.update(behind)
        for stray in strays:
            faults.append(f"{clock} reaches {stray}")
        for name, _, _, _, inverted in registers:
            if inverted:
                faults.append(f"{clock} reaches {name}/CLK inverted")
        if not registers:
            faults.append(f"{clock} reaches no register")
        trees[clock] = registers
        print(f"{clock:8s} {len(registers):6d} register clock pins on ungated leaves, at most "
              f"{max((s[3] for s in registers), default=0)} tree cells deep; {len(behind)} behind {len(gates)} "
              f"register clock gates, never probed")

    # Probes forced by name must stand on an ungated leaf of some tree
    ungated = {f"{sink[0]}/{sink[1]}": clock for clock, registers in trees.items() for sink in registers}
    forced = []
    for pin in arguments.force or []:
        if pin in gated:
            faults.append(f"probe {pin} refused: it is behind the register clock gate {gated[pin]}, "
                          f"which does not pass every edge")
        elif pin not in ungated:
            faults.append(f"probe {pin} refused: it is no register clock pin of a clock tree")
        else:
            forced.append((ungated[pin], pin))

    # Measure the distance from the gate, or from the port for clk_core
    wanted = {sink[0] for registers in trees.values() for sink in registers} | set(GATES.values())
    places, port_place = read_placement(arguments.def_file, wanted, "clk_core")
    if port_place is None:
        raise Broken(f"no clk_core pin in {arguments.def_file}")
    rows = []
    measured_by_clock = {}
    for clock, registers in trees.items():
        gate = roots[clock][1]
        origin = places.get(gate) if gate else port_place
        if origin is None:
            raise Broken(f"{gate} is not placed in {arguments.def_file}")
        measured = []
        for name, pin, master, depth, _ in registers:
            if name not in places:
                faults.append(f"{name} is not placed in {arguments.def_file}")
                continue
            x, y = places[name]
            measured.append((abs(x - origin[0]) + abs(y - origin[1]), depth, name, pin))
        if not measured:
            continue
        measured.sort()
        measured_by_clock[clock] = measured
        rows.append((clock, "near", measured[0]))
        rows.append((clock, "far", measured[-1]))
        deepest = max(measured, key=lambda entry: (entry[1], entry[0]))
        if deepest is not measured[-1]:
            rows.append((clock, "deep", deepest))

    for clock, pin in forced:
        name, pin_name = pin.rsplit("/", 1)
        entry = next((entry for entry in measured_by_clock.get(clock, []) if entry[2] == name), None)
        if entry is None:
            faults.append(f"probe {pin} is not placed in {arguments.def_file}")
        else:
            rows.append((clock, "forced", entry))

    lines = [f"{clock} {role} {name}/{pin} {distance:.1f} {depth}" for clock, role, (distance, depth, name, pin) in rows]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{'clock':8s} {'end':5s} {'um':>7s} {'cells':>5s}  pin")
    for clock, role, (distance, depth, name, pin) in rows:
        print(f"{clock:8s} {role:5s} {distance:7.1f} {depth:5d}  {name}/{pin}")
    # The ungated register clock pins, from which the timing side takes the
    # latest pin of each clock
    if arguments.ungated:
        Path(arguments.ungated).write_text(
            "".join(f"{clock} {sink[0]}/{sink[1]}\n" for clock, registers in trees.items() for sink in registers))
        print(f"wrote {arguments.ungated}")
    for fault in faults[:20]:
        print(f"ERROR: {fault}")
    if faults:
        Path(arguments.out).unlink()
        print(f"removed {arguments.out}: {len(faults)} faults")
        return 1
    print(f"wrote {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--out", required=True, help="probe list: clock, end, pin, distance in um, tree cells")
    parser.add_argument("--ungated", help="list of the register clock pins on ungated leaves: clock, pin")
    parser.add_argument("--force", action="append", metavar="INST/CLK",
                        help="add this register clock pin as a probe; refused behind a register clock gate")
    arguments = parser.parse_args()
    try:
        return pick(arguments)
    except (Broken, OSError) as error:
        print(f"ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
