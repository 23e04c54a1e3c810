#!/usr/bin/env python3
"""Complemented registers in a gate-level netlist."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_census import Design, Unreadable, read_liberty, read_netlist  # noqa: E402

INVERTER = "INVx1_ASAP7_75t_R"
FUNCTIONAL_PINS = {"CLK", "D", "QN", "SI", "SE"}


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")



def choose(design, patterns):
    regexes = [(pattern, pattern_regex(pattern)) for pattern in patterns]
    matched = {pattern: 0 for pattern in patterns}
    chosen = []
    others = 0
    for instance in design.netlist.instances:
        hits = [pattern for pattern, regex in regexes if regex.match(instance.name)]
        if not hits:
            continue
        for pattern in hits:
            matched[pattern] += 1
        if design.kind(instance) != "flops":
            others += 1
            continue
        cell = design.cells[instance.master]
        extra = set(cell.pins) - FUNCTIONAL_PINS
        extra = {pin for pin in extra if cell.pins[pin]["direction"] in ("input", "output")}
        if extra:
            raise Unreadable(f"{instance.name} ({instance.master}) has pins {', '.join(sorted(extra))}: "
                             "a set or reset would have to be swapped, which is not done")
        for pin in ("D", "QN"):
            if not instance.pins.get(pin):
                raise Unreadable(f"{instance.name} has no net on {pin}")
        chosen.append(instance)
    unmatched = [pattern for pattern, count in matched.items() if count == 0]
    if unmatched:
        raise Unreadable(f"patterns that match no instance: {', '.join(unmatched)}")
    if not chosen:
        raise Unreadable("the patterns match no register")
    if others:
        print(f"{others} matching instances are not registers and stay as they are")
    return chosen


def complement(netlist, chosen, names_in_use):
    text = netlist.text
    edits = []
    wires = []
    for index, instance in enumerate(chosen):
        data_net = f"complement_d_{index}"
        state_net = f"complement_qn_{index}"
        front = f"complement_inv_d_{index}"
        behind = f"complement_inv_qn_{index}"
        for name in (data_net, state_net, front, behind):
            if name in names_in_use:
                raise Unreadable(f"the netlist already has a name {name}")
        start, end = instance.spans["D"]
        data_source = text[start:end].strip()
        edits.append((start, end, data_net))
        start, end = instance.spans["QN"]
        state_load = text[start:end].strip()
        edits.append((start, end, state_net))
        edits.append((instance.end, instance.end,
                      f"\n  {INVERTER} {front} ( .A({data_source}), .Y({data_net}) );"
                      f"\n  {INVERTER} {behind} ( .A({state_net}), .Y({state_load}) );"))
        wires.extend((data_net, state_net))

    # Declare the new nets ahead of the first instance
    first = min(instance.position for instance in netlist.instances)
    declarations = "".join(f"wire {name};\n  " for name in wires)
    edits.append((first, first, declarations))

    pieces = []
    cursor = len(text)
    for start, end, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1]), reverse=True):
        pieces.append(text[end:cursor])
        pieces.append(replacement)
        cursor = start
    pieces.append(text[:cursor])
    return "".join(reversed(pieces))


def main():
    parser = argparse.ArgumentParser(
        description="Store chosen registers as their complement, with an inverter in front of D and one behind QN.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="instance name patterns, * the only wildcard")
    parser.add_argument("--out", required=True, help="netlist to write; the list goes beside it")
    args = parser.parse_args()

    out = Path(args.out)
    listing = out.with_suffix(".complemented.txt")
    try:
        print(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist)
        design = Design(netlist, read_liberty(args.liberty))
        chosen = choose(design, args.registers)
        names_in_use = set(design.drivers) | set(design.loads) | {instance.name for instance in netlist.instances}
        result = complement(netlist, chosen, names_in_use)
    except Unreadable as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(result)
    with open(listing, "w") as handle:
        handle.write(f"# complemented registers of {args.netlist}, written by scripts/complement_registers.py "
                     f"for {' '.join(args.registers)}\n")
        for instance in chosen:
            handle.write(instance.name + "\n")
    print(f"{len(chosen)} registers complemented, {2 * len(chosen)} inverters added")
    print(f"netlist {out}, register list {listing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
