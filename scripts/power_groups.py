#!/usr/bin/env python3
"""Power of a sign-off run by group: clock network, registers, other logic and SRAMs.

Reads the sign-off folder of a run (power/instances.tsv with each instance's internal, switching and
leakage power, layout/final.v, report.json) and classes every instance by its Liberty cell and by
clock-net membership, never by instance names:

- clock network: every buffer, inverter and integrated clock gate that a backward trace from a clock
  pin (Liberty 'clock : true' of a flop, latch, clock gate or SRAM) passes on its way to the clock
  port. The switching power of a net is booked on the instance that drives it, so the switching of
  every clock net driven by a cell lies here. The net from the port to the first tree cell has no
  driving instance and is in no instance's figure, nor in the sign-off's total.
- registers: cells with a Liberty ff group. Their internal power includes the clock pin's internal
  power; the switching of the nets that they drive is theirs too.
- SRAMs: cells with a Liberty memory group, plus the power that the sign-off configuration declares
  for each macro ([power] macro_mw), which the sign-off adds to its total.
- other logic: every other cell with a Liberty function (logic, ties, buffers and inverters off the
  clock network).
- physical: cells that are not in the netlist (fill, decap, taps) and have no power. One with power
  is an error.

The groups must add up to the sign-off's power_mw in report.json within 0.01 mW. With --activity the
script also prints the activity annotated on the clock network (port, each clock gate's output, the
tree nets below it and the clock pins of its sinks), read from the sign-off's activity file.

Exit 0 when every line was read, every instance classed and the total matches; 1 on a mismatch;
2 when an input is missing or unreadable or an instance cannot be classed.
"""

import argparse
import glob
import math
import os
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROUNDING_W = 1e-12

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_model as nm  # noqa: E402

TOLERANCE_MW = 0.01
GROUPS = ("clock network", "registers", "other logic", "SRAMs", "physical")


def default_liberty_files():
    """The kit's TT Liberty files of every threshold, as the sign-off's power step reads them."""
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    files = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for vt in ("L", "R", "SL"):
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_TT_nldm_2*.lib*"))
            if not found:
                raise nm.Unreadable(f"no {group} {vt}VT TT Liberty under {platform}/lib/NLDM")
            files.append(found[0])
    return files


def default_macro_liberty():
    """The kit's Liberty of the project's SRAMs (typical only)."""
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    files = [f"{platform}/lib/NLDM/{name}.lib" for name in ("fakeram7_64x256", "fakeram7_64x28")]
    for path in files:
        if not os.path.exists(path):
            raise nm.Unreadable(f"no SRAM Liberty {path}")
    return files


def default_liberty(run):
    macros = sorted(glob.glob(str(Path(run) / "power" / "macro*.lib")))
    if not macros:
        raise nm.Unreadable(f"no macro Liberty in {run}/power")
    return default_liberty_files() + macros


def read_table(path):
    """instances.tsv: instance, cell, internal_w, switching_w, leakage_w, total_w."""
    rows = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise nm.Unreadable(str(error)) from error
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise nm.Unreadable(f"{path}: the first line is not the header {' '.join(header)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise nm.Unreadable(f"{path}:{number}: {len(fields)} fields, wanted 6: '{line[:80]}'")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise nm.Unreadable(f"{path}:{number}: a power figure is not a number: '{line[:80]}'") from None
        # The power analysis leaves rounding residue of about 1e-16 W below
        # zero on cells that barely switch; read it as zero, refuse the rest
        if any(math.isnan(value) or value < -ROUNDING_W for value in values):
            raise nm.Unreadable(f"{path}:{number}: a power figure is negative or not a number: '{line[:80]}'")
        values = [max(value, 0.0) for value in values]
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
            raise nm.Unreadable(f"{path}:{number}: total is not internal + switching + leakage: '{line[:80]}'")
        if fields[0] in rows:
            raise nm.Unreadable(f"{path}:{number}: instance {fields[0]} twice")
        rows[fields[0]] = (fields[1], values[:3])
    if not rows:
        raise nm.Unreadable(f"{path}: no instance")
    return rows


def read_declared_macro_power(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise nm.Unreadable(f"{path}: {error}") from error
    declared = config.get("power", {}).get("macro_mw", {})
    if not isinstance(declared, dict):
        raise nm.Unreadable(f"{path}: [power] macro_mw is not a table")
    return {cell: float(mw) for cell, mw in declared.items()}


def read_report(path):
    import json
    try:
        figures = json.loads(Path(path).read_text())["figures"]
        return {key: float(figures[key]) for key in ("power_mw", "clock_power_mw", "sequential_power_mw",
                                                       "combinational_power_mw", "macro_power_mw")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise nm.Unreadable(f"{path}: no power figures ({error})") from error


class ClockTrace:
    """Backward trace from every clock pin to the clock port, through buffers, inverters and clock gates."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.chain = {}        # net -> (port, gate, gate, ...) from the port down to the net
        self.members = set()   # clock network instances
        self.sinks = {}        # (instance, pin) -> net, clock pins of flops, latches, SRAMs and gates

    def up(self, net, path=()):
        if net in self.chain:
            return self.chain[net]
        if net in path:
            raise nm.Unreadable(f"clock net {net} lies on a loop")
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise nm.Unreadable(f"clock net {net} has no driver")
        instance, pin = driver
        if instance is None:
            chain = (pin,)
        else:
            cell = self.cells[self.netlist.instances[instance][0]]
            kind = cell.kind
            if kind in ("buffer", "inverter"):
                source = nm.pin_net(self.netlist, instance, cell.inputs[0])
                if source is None:
                    raise nm.Unreadable(f"clock {kind} {instance} has no input net")
                chain = self.up(source, path + (net,))
            elif kind == "clock_gate" and pin == cell.gate_out_pin:
                source = nm.pin_net(self.netlist, instance, cell.gate_clock_pin)
                if source is None:
                    raise nm.Unreadable(f"clock gate {instance} has no clock net")
                chain = self.up(source, path + (net,)) + (instance,)
            else:
                raise nm.Unreadable(f"clock net {net} is driven by {instance} ({cell.name}, {kind}), "
                                    "which is neither a buffer, an inverter nor a clock gate")
            self.members.add(instance)
        self.chain[net] = chain
        return chain

    def run(self):
        for instance, (cell_name, _) in self.netlist.instances.items():
            cell = self.cells[cell_name]
            for pin in sorted(cell.clock_pins):
                if pin not in self.netlist.instances[instance][1]:
                    raise nm.Unreadable(f"clock pin {instance}/{pin} is not connected")
                net = nm.pin_net(self.netlist, instance, pin)
                if net is None:
                    raise nm.Unreadable(f"clock pin {instance}/{pin} is tied to a constant")
                self.sinks[(instance, pin)] = net
                self.up(net)
        return self


def classify(netlist, cells, rows, trace):
    """{instance: (group, subgroup)} for every row of the power table."""
    classes = {}
    macro_clock_nets = {net for (instance, pin), net in trace.sinks.items()
                        if cells[netlist.instances[instance][0]].kind == "macro"}
    for instance, (cell_name, values) in rows.items():
        if instance not in netlist.instances:
            if cell_name in cells and cells[cell_name].kind != "physical":
                raise nm.Unreadable(f"instance {instance} ({cell_name}) is in the power table but not in the netlist")
            if any(values):
                raise nm.Unreadable(f"instance {instance} ({cell_name}) is not in the netlist and has power")
            classes[instance] = ("physical", "fill, decap and tap cells")
            continue
        if netlist.instances[instance][0] != cell_name:
            raise nm.Unreadable(f"instance {instance} is {cell_name} in the power table and "
                                f"{netlist.instances[instance][0]} in the netlist")
        cell = cells[cell_name]
        kind = cell.kind
        if instance in trace.members:
            if kind == "clock_gate":
                classes[instance] = ("clock network", "clock gates")
            else:
                output = nm.pin_net(netlist, instance, cell.outputs[0])
                if output in macro_clock_nets:
                    classes[instance] = ("clock network", "buffers driving an SRAM clock pin")
                else:
                    classes[instance] = ("clock network", "tree buffers and inverters")
        elif kind == "flop":
            chain = trace.chain[trace.sinks[(instance, sorted(cell.clock_pins)[0])]]
            top = chain[1] if len(chain) > 1 else f"port {chain[0]}"
            further = "" if len(chain) <= 2 else f", behind {len(chain) - 2} more gate(s)"
            classes[instance] = ("registers", f"clocked from {top}{further}")
        elif kind == "macro":
            classes[instance] = ("SRAMs", f"{cell_name} (Liberty)")
        elif kind in ("logic", "buffer", "inverter", "tie"):
            classes[instance] = ("other logic", f"{kind} cells")
        elif kind == "clock_gate":
            classes[instance] = ("other logic", "clock gates off the clock network")
        else:
            raise nm.Unreadable(f"instance {instance} ({cell_name}) is a {kind} cell, which no group takes")
    missing = set(netlist.instances) - set(rows)
    if missing:
        raise nm.Unreadable(f"{len(missing)} netlist instances are not in the power table, e.g. {sorted(missing)[0]}")
    return classes


def read_activity(path, wanted):
    """Activity (transitions per second, duty) of the wanted pins and ports, from the sign-off's activity file."""
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    try:
        handle = open(path)
    except OSError as error:
        raise nm.Unreadable(str(error)) from error
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            if not match:
                raise nm.Unreadable(f"{path}:{number}: cannot read '{line[:80]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))  # Tcl's escapes of [ ] $
            if name in wanted:
                try:
                    found[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise nm.Unreadable(f"{path}:{number}: cannot read '{line[:80]}'") from None
    return found


def activity_report(netlist, cells, trace, path, rows):
    """Per clock root (the port and every clock gate): activity of its output, tree and sinks; and the
    internal power of idle flops (no transition on D or on their outputs) by the clock that reaches them."""
    def pin_key(instance, pin):
        return f"{instance}.{pin}"

    roots = defaultdict(lambda: {"tree": [], "sinks": []})
    for instance in trace.members:
        cell = cells[netlist.instances[instance][0]]
        out_pin = cell.gate_out_pin if cell.kind == "clock_gate" else cell.outputs[0]
        net = nm.pin_net(netlist, instance, out_pin)
        chain = trace.chain[net]
        if cell.kind == "clock_gate":
            roots[chain]["root"] = pin_key(instance, out_pin)
            roots[chain[:-1]]["gates"] = roots[chain[:-1]].get("gates", 0) + 1
        else:
            roots[chain]["tree"].append(pin_key(instance, out_pin))
    for (instance, pin), net in trace.sinks.items():
        kind = cells[netlist.instances[instance][0]].kind
        if kind != "clock_gate":
            roots[trace.chain[net]]["sinks"].append(pin_key(instance, pin))
    for chain in roots:
        if len(chain) == 1:
            roots[chain]["root"] = chain[0]
    wanted = set()
    for root in roots.values():
        wanted.add(root["root"])
        wanted.update(root["tree"])
        wanted.update(root["sinks"])
    flop_pins = {}
    for (instance, pin), net in trace.sinks.items():
        cell = cells[netlist.instances[instance][0]]
        if cell.kind == "flop":
            data = [name for name in cell.inputs if name not in cell.clock_pins and name in netlist.instances[instance][1]
                    and netlist.instances[instance][1][name] and not netlist.instances[instance][1][name][0].startswith("1'b")]
            outputs = [name for name in cell.outputs if netlist.instances[instance][1].get(name)]
            flop_pins[instance] = (trace.chain[net], [pin_key(instance, name) for name in data + outputs])
    found = read_activity(path, wanted | {key for _, keys in flop_pins.values() for key in keys})
    missing = wanted - set(found)
    if missing:
        raise nm.Unreadable(f"{path}: no activity for {len(missing)} clock pins, e.g. {sorted(missing)[0]}")
    lines = []
    port_rates = {chain[0]: found[chain[0]][0] for chain in roots if len(chain) == 1}
    lines.append("Clock activity annotated on the clock network (transitions per second; share of the port's rate)")
    lines.append(f"{'root':44s} {'gates':>5s} {'pin':>10s} {'duty':>6s} {'tree cells':>10s} {'tree min':>9s} {'tree max':>9s} "
                 f"{'sinks':>6s} {'sink min':>9s} {'sink mean':>9s} {'sink max':>9s}")
    for chain in sorted(roots, key=lambda chain: (len(chain), chain)):
        root = roots[chain]
        port = port_rates.get(chain[0])
        if not port:
            raise nm.Unreadable(f"the clock port {chain[0]} has no activity")
        rate, duty = found[root["root"]]
        tree = [found[pin][0] / port for pin in root["tree"]]
        sinks = [found[pin][0] / port for pin in root["sinks"]]

        def share(values, how):
            return f"{how(values):9.4f}" if values else f"{'-':>9s}"
        label = " > ".join(chain)
        lines.append(f"{label:44s} {root.get('gates', 0):5d} {rate:10.4g} {duty:6.3f} {len(tree):10d} "
                     f"{share(tree, min)} {share(tree, max)} {len(sinks):6d} {share(sinks, min)} "
                     f"{share(sinks, statistics.fmean)} {share(sinks, max)}")
    # Idle flops: their internal power is their clock pin's, at the rate annotated on it.
    idle = defaultdict(list)
    for instance, (chain, keys) in flop_pins.items():
        if all(key in found and found[key][0] == 0 for key in keys):
            idle[(rows[instance][0], chain)].append(rows[instance][1][0] * 1e6)
    lines.append("")
    lines.append("Idle flops (no transition on any data or output pin): internal power by the clock that reaches them")
    lines.append(f"{'cell':24s} {'clock':44s} {'flops':>6s} {'mean uW':>8s} {'share of the port-clocked':>26s}")
    for (cell_name, chain), values in sorted(idle.items(), key=lambda item: (item[0][0], len(item[0][1]), item[0][1])):
        base = idle.get((cell_name, chain[:1]))
        ratio = f"{statistics.fmean(values) / statistics.fmean(base):26.4f}" if base else f"{'-':>26s}"
        lines.append(f"{cell_name:24s} {' > '.join(chain):44s} {len(values):6d} {statistics.fmean(values):8.4f} {ratio}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("run", help="the sign-off folder of a run, e.g. BUILD/signoff/trieste_mps")
    parser.add_argument("--netlist", help="final netlist (default RUN/layout/final.v)")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: the kit's TT files and RUN/power/macro*.lib)")
    parser.add_argument("--config", default=str(Path(__file__).resolve().parent.parent / "signoff" / "trieste_mps.limits.toml"),
                        help="sign-off configuration with [power] macro_mw")
    parser.add_argument("--activity", nargs="?", const="", default=None,
                        help="also report the clock network's annotated activity (default file RUN/activity/activity.tcl)")
    parser.add_argument("--name", default=None, help="run name printed in the heading")
    args = parser.parse_args()
    run = Path(args.run)
    try:
        rows = read_table(run / "power" / "instances.tsv")
        report = read_report(run / "report.json")
        declared = read_declared_macro_power(args.config)
        cells = nm.read_liberty(args.liberty or default_liberty(run))
        netlist = nm.connect(nm.read_verilog(args.netlist or run / "layout" / "final.v"), cells)
        trace = ClockTrace(netlist, cells).run()
        classes = classify(netlist, cells, rows, trace)
        activity_lines = None
        if args.activity is not None:
            activity_lines = activity_report(netlist, cells, trace, args.activity or run / "activity" / "activity.tcl", rows)
    except nm.Unreadable as error:
        print(f"ERROR {error}")
        return 2

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance, (group, subgroup) in classes.items():
        values = rows[instance][1]
        for key in ((group, ""), (group, subgroup)):
            entry = sums[key]
            entry[0] += 1
            for index in range(3):
                entry[index + 1] += values[index] * 1e3
    macro_counts = Counter(rows[instance][0] for instance, (group, _) in classes.items() if group == "SRAMs")
    for cell_name, count in sorted(macro_counts.items()):
        if cell_name not in declared:
            print(f"ERROR the configuration declares no power for the macro {cell_name}")
            return 2
        extra = declared[cell_name] * count
        for key in (("SRAMs", ""), ("SRAMs", f"{cell_name} (declared {declared[cell_name]:g} mW each)")):
            entry = sums[key]
            entry[3] += extra  # declared power carries no split; shown with leakage's column as 'declared'
    total = sum(sums[(group, "")][1] + sums[(group, "")][2] + sums[(group, "")][3] for group in GROUPS)

    title = f"Power by group, run {args.name}" if args.name else f"Power by group, {run}"
    print(title)
    print("Switching of a net is booked on its driving instance; a flop's clock-pin internal power on the flop;")
    print("the SRAMs' declared power (sign-off configuration, [power] macro_mw) sits in the last column.")
    print(f"{'group':54s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leak/decl':>9s} {'total mW':>9s} {'share':>6s}")
    for group in GROUPS:
        entry = sums[(group, "")]
        group_total = entry[1] + entry[2] + entry[3]
        print(f"{group:54s} {entry[0]:7d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:9.3f} {group_total:9.3f} "
              f"{100 * group_total / total:5.1f}%")
        for (name, subgroup), sub in sorted(sums.items()):
            if name == group and subgroup:
                sub_total = sub[1] + sub[2] + sub[3]
                print(f"  {subgroup:52s} {sub[0]:7d} {sub[1]:9.3f} {sub[2]:9.3f} {sub[3]:9.3f} {sub_total:9.3f}")
    print(f"{'total':54s} {len(classes):7d} {'':9s} {'':9s} {'':9s} {total:9.3f}")
    print(f"sign-off power_mw {report['power_mw']:.3f} (its own groups: clock {report['clock_power_mw']:.3f}, "
          f"sequential {report['sequential_power_mw']:.3f}, combinational {report['combinational_power_mw']:.3f}, "
          f"macro {report['macro_power_mw']:.3f})")
    if activity_lines:
        print()
        print("\n".join(activity_lines))
    difference = total - report["power_mw"]
    if abs(difference) > TOLERANCE_MW:
        print(f"FAIL  the groups add up to {total:.3f} mW, the sign-off's power_mw is {report['power_mw']:.3f} mW "
              f"({difference:+.3f})")
        return 1
    print(f"PASS  the groups add up to the sign-off's power_mw within {TOLERANCE_MW} mW ({difference:+.4f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
