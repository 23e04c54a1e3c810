#!/usr/bin/env python3
"""Hold buffers by class"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INTERFACES = ("media_", "host_", "axil_", "div_sync", "scan_in")
QUIET_PORTS = {"scan_en", "scan_mode", "rst_core_n", "rst_h_n", "rst_dfi_n", "clk_core"}
CLASSES = [
    "input media_*", "input host_*", "input axil_*", "input div_sync", "input scan_in*",
    "input other", "scan SI", "register D", "gate ENA", "SRAM pin", "output port",
]


def is_output(master, pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def is_macro(master):
    return master.startswith("fakeram")


def is_sequential(master):
    return master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")) or is_macro(master)


def read_def(path):
    masters = {}
    directions = {}
    driver = {}
    loads = collections.defaultdict(list)
    pins_of = collections.defaultdict(dict)
    section = None
    header = None

    def connect(net, inst, pin):
        if inst == "PIN":
            if directions.get(pin) == "INPUT":
                driver[net] = ("PIN", pin)
            else:
                loads[net].append(("PIN", pin))
            return
        pins_of[inst][pin] = net
        if is_output(masters.get(inst, ""), pin):
            driver[net] = (inst, pin)
        else:
            loads[net].append((inst, pin))

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = words[1]
                if "DIRECTION" in words:
                    directions[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    header = line
                elif header is not None:
                    header += line
                if header is not None and ("+" in header or ";" in header):
                    text = re.split(r"[+;]", header, maxsplit=1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        connect(net, inst, pin)
                    header = None
    return masters, driver, loads, pins_of


def load_kind(masters, inst, pin):
    if inst == "PIN":
        return "output port"
    master = masters[inst]
    if is_macro(master):
        return "SRAM pin"
    if master.startswith("ICG"):
        return "gate ENA" if pin == "ENA" else "gate " + pin
    if is_sequential(master):
        return "scan SI" if pin == "SI" else "register D" if pin == "D" else "register " + pin
    return "logic"


def input_port(port):
    if port in QUIET_PORTS:
        return None
    for prefix in INTERFACES:
        if port.startswith(prefix):
            return "input " + prefix + ("*" if prefix.endswith("_") or prefix == "scan_in" else "")
    return "input other"


# Find the input ports a few cells up the fan-in cone of a net
def source_ports(masters, driver, pins_of, net, depth=3):
    found = set()
    pending = [(net, 0)]
    seen = {net}
    while pending:
        net, level = pending.pop()
        source = driver.get(net)
        if source is None:
            continue
        inst, pin = source
        if inst == "PIN":
            found.add(pin)
            continue
        master = masters[inst]
        if is_sequential(master) or master.startswith(("ICG", "TIE")) or level >= depth:
            continue
        for input_pin, input_net in pins_of[inst].items():
            if not is_output(master, input_pin) and input_net not in seen:
                seen.add(input_net)
                pending.append((input_net, level + 1))
    return found


# Find the endpoints that a net reaches through combinational cells
def sink_kinds(masters, loads, pins_of, net, depth=8):
    found = collections.defaultdict(list)
    pending = [(net, 0)]
    seen = {net}
    while pending:
        net, level = pending.pop()
        for inst, pin in loads.get(net, []):
            kind = load_kind(masters, inst, pin)
            if kind != "logic":
                found[kind].append(f"{inst}/{pin}")
                continue
            if level >= depth:
                continue
            master = masters[inst]
            for output_pin, output_net in pins_of[inst].items():
                if is_output(master, output_pin) and output_net not in seen:
                    seen.add(output_net)
                    pending.append((output_net, level + 1))
    return found


def classify(masters, driver, loads, pins_of, hold):
    # Climb through buffers and inverters to the driving cell or port
    net = pins_of[hold]["A"]
    for _ in range(256):
        source = driver.get(net)
        if source is None or source[0] == "PIN":
            break
        master = masters[source[0]]
        if not (is_buffer(master) or is_inverter(master)):
            break
        net = pins_of[source[0]]["A"]
    ports = set()
    if source is not None and source[0] == "PIN":
        ports = {source[1]}
    elif source is not None and not is_sequential(masters[source[0]]):
        ports = source_ports(masters, driver, pins_of, net)
    interfaces = sorted({input_port(port) for port in ports} - {None})

    # Follow the hold buffers down to the first load that is not one
    kinds = collections.Counter()
    ends = []
    pending = [pins_of[hold]["Y"]]
    while pending:
        net = pending.pop()
        for inst, pin in loads.get(net, []):
            if inst != "PIN" and is_buffer(masters[inst]):
                pending.append(pins_of[inst]["Y"])
            else:
                kinds[load_kind(masters, inst, pin)] += 1
                ends.append(f"{inst}/{pin}")
    # Class by the input port first, but a chain link by its SI pin
    if interfaces and not ("scan SI" in kinds and "input scan_in*" not in interfaces):
        return interfaces[0], ends
    for kind in ("SRAM pin", "scan SI", "gate ENA", "register D", "output port"):
        if kind in kinds:
            return kind, ends

    # Class a buffer before logic by the endpoints behind the logic
    if "logic" in kinds:
        reached = sink_kinds(masters, loads, pins_of, pins_of[hold]["Y"])
        for kind in ("SRAM pin", "gate ENA", "register D", "output port"):
            if kind in reached:
                return kind, ends + ["->"] + reached[kind]
    return "other " + ",".join(sorted(kinds)), ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE",
                        help="hold buffers present after a stage, one name a line, in flow order")
    parser.add_argument("--last", default="ECO", help="name of the stage that gave the rest")
    parser.add_argument("--list", help="write each hold buffer with its stage and class")
    arguments = parser.parse_args()

    print(f"read {arguments.def_file}", file=sys.stderr, flush=True)
    masters, driver, loads, pins_of = read_def(arguments.def_file)
    holds = sorted(name for name in masters if re.fullmatch(r"hold\d+", name))
    if not holds:
        sys.exit(f"no hold buffer in {arguments.def_file}")

    stage_of = {}
    stages = []
    for entry in arguments.stage:
        name, path = entry.split("=", 1)
        stages.append(name)
        with open(path) as handle:
            for line in handle:
                stage_of.setdefault(line.strip(), name)
    stages.append(arguments.last)

    table = collections.defaultdict(collections.Counter)
    listing = []
    for hold in holds:
        stage = stage_of.get(hold, arguments.last)
        kind, ends = classify(masters, driver, loads, pins_of, hold)
        table[kind][stage] += 1
        listing.append(f"{hold}\t{stage}\t{kind}\t{' '.join(ends)}")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("\n".join(listing) + "\n")

    columns = stages + ["total"]
    width = max(9, max(len(column) for column in columns) + 2)
    print(f"{'class':<22}" + "".join(f"{column:>{width}}" for column in columns))
    order = CLASSES + sorted(set(table) - set(CLASSES))
    for kind in order:
        counts = table.get(kind, collections.Counter())
        print(f"{kind:<22}" + "".join(f"{counts[stage]:>{width}}" for stage in stages)
              + f"{sum(counts.values()):>{width}}")
    totals = collections.Counter()
    for counts in table.values():
        totals.update(counts)
    print(f"{'total':<22}" + "".join(f"{totals[stage]:>{width}}" for stage in stages) + f"{len(holds):>{width}}")


if __name__ == "__main__":
    main()
