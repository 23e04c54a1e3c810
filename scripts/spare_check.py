#!/usr/bin/env python3
"""Spare cells of a placed layout against the plan."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

# The plan's cluster count and reach come from the flow's settings
# (SPARE_CLUSTERS, SPARE_REACH_UM), by --clusters and --reach-um
PER_CLUSTER = {
    "INVx2_ASAP7_75t_L": 2,
    "NAND2x1_ASAP7_75t_L": 2,
    "NOR2x1_ASAP7_75t_L": 2,
    "AOI21x1_ASAP7_75t_L": 1,
    "OAI21x1_ASAP7_75t_L": 1,
    "AO22x1_ASAP7_75t_L": 1,
    "BUFx4_ASAP7_75t_L": 1,
    "SDFHx1_ASAP7_75t_L": 1,
    "TIELOx1_ASAP7_75t_L": 1,
    "TIEHIx1_ASAP7_75t_L": 1,
}
TIE_LOW = "TIELOx1_ASAP7_75t_L"
UNITS = ("u_picker", "u_partition_state", "u_read_window", "u_write_window", "u_csr", "u_host_link",
         "u_media_port")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SPARE_NAME = re.compile(r"^spare_(r\d+c\d+)_([a-z0-9]+)_(\d+)$")
ROTATED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


def read_lefs(paths):
    """Masters as {name: (width, height, {pin: direction})}, signal pins only."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = [0.0, 0.0, {}]
            elif name and words[0] == "SIZE":
                masters[name][0] = float(words[1])
                masters[name][1] = float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name][2][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[name][2].pop(pin, None)
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def section(text, keyword):
    match = re.search(rf"^{keyword}\s+\d+\s*;(.*?)^END {keyword}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {keyword} section")
    return match.group(1)


def read_def(path):
    """Components as {name: (master, x, y, orient)} in um, nets as {name: [(instance, pin)]},
    and the nets of the input ports."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"cannot read component '{statement.strip()[:60]}'")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if place:
            components[words[1]] = (words[2], int(place.group(1)) / scale, int(place.group(2)) / scale,
                                    place.group(3))
        else:
            components[words[1]] = (words[2], None, None, None)
    inputs = set()
    for statement in section(text, "PINS").split(";"):
        net = re.search(r"\+ NET (\S+)", statement)
        if net and re.search(r"\+ DIRECTION INPUT", statement):
            inputs.add(net.group(1))
    nets = {}
    for statement in section(text, "NETS").split(";"):
        head = statement.split("+", 1)[0]
        words = head.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"cannot read net '{statement.strip()[:60]}'")
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return components, nets, inputs


def centre(component, masters):
    master, x, y, orient = component
    width, height, _ = masters[master]
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2


def check(arguments):
    failures = []

    def result(ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {item:<34} {detail}")
        if not ok:
            failures.append(item)

    for path in [arguments.def_file] + arguments.lef:
        if not Path(path).is_file():
            print(f"ERROR: {path} is missing")
            return 2
    print(f"read  {arguments.def_file}")
    masters = read_lefs(arguments.lef)
    try:
        components, nets, input_nets = read_def(arguments.def_file)
    except Unreadable as error:
        print(f"ERROR: {arguments.def_file}: {error}")
        return 2
    print(f"{len(components)} components, {len(nets)} nets")

    # Sort the spares by cluster and kind
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    if not spares:
        print("ERROR: no spare cell in the layout")
        return 2
    clusters = defaultdict(Counter)
    misnamed = []
    for name, (master, *_) in spares.items():
        match = SPARE_NAME.match(name)
        if not match:
            misnamed.append(name)
            continue
        clusters[match.group(1)][master] += 1
    missing_masters = sorted({master for master, *_ in spares.values()} - set(masters))
    if missing_masters:
        print(f"ERROR: no LEF for {', '.join(missing_masters)}")
        return 2
    unplaced = [name for name, component in spares.items() if component[1] is None]

    # Count by kind and cluster
    totals = Counter(master for master, *_ in spares.values())
    print(f"\n{'kind':<22} {'per cluster':>11} {'planned':>8} {'found':>6}")
    for master, count in PER_CLUSTER.items():
        print(f"{master:<22} {count:>11} {count * arguments.clusters:>8} {totals.get(master, 0):>6}")
    for master in sorted(set(totals) - set(PER_CLUSTER)):
        print(f"{master:<22} {0:>11} {0:>8} {totals[master]:>6}")
    print()
    off_kinds = [master for master in set(PER_CLUSTER) | set(totals)
                 if totals.get(master, 0) != PER_CLUSTER.get(master, 0) * arguments.clusters]
    result(not off_kinds, "spares by kind", f"{len(spares)} spares, off the plan: {', '.join(sorted(off_kinds)) or 'none'}")
    off_clusters = sorted(name for name, counts in clusters.items() if dict(counts) != PER_CLUSTER)
    result(len(clusters) == arguments.clusters and not off_clusters, "clusters",
           f"{len(clusters)} of {arguments.clusters}, incomplete: {', '.join(off_clusters) or 'none'}")
    result(not misnamed, "spare names", f"{len(misnamed)} not named spare_CLUSTER_KIND_INDEX "
           f"{' '.join(sorted(misnamed)[:5])}")
    result(not unplaced, "spares placed", f"{len(unplaced)} unplaced {' '.join(sorted(unplaced)[:5])}")

    # Drivers and loads of every net that touches a spare
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in spares:
                pin_net[(instance, pin)] = net

    def driven(net):
        for instance, pin in nets[net]:
            if instance == "PIN":
                if net in input_nets:
                    return True
                continue
            component = components.get(instance)
            if component and masters.get(component[0], (0, 0, {}))[2].get(pin) == "OUTPUT":
                return True
        return False

    floating = []
    loaded = []
    for name, (master, *_) in sorted(spares.items()):
        cluster = SPARE_NAME.match(name).group(1) if SPARE_NAME.match(name) else None
        for pin, direction in masters[master][2].items():
            net = pin_net.get((name, pin))
            if direction == "INPUT":
                if net is None:
                    floating.append(f"{name}/{pin} unconnected")
                elif not driven(net):
                    floating.append(f"{name}/{pin} on {net}, which has no driver")
                continue
            if net is None:
                continue
            for instance, other in nets[net]:
                if (instance, other) == (name, pin):
                    continue
                # A cluster's tie-low cell feeds the inputs of its own spares
                own_spare = (master == TIE_LOW and instance in spares and cluster
                             and instance.startswith(f"spare_{cluster}_")
                             and masters[spares[instance][0]][2].get(other) == "INPUT")
                if not own_spare:
                    loaded.append(f"{name}/{pin} drives {'port ' + other if instance == 'PIN' else instance + '/' + other}")
    result(not floating, "spare inputs tied or driven", f"{len(floating)} floating")
    for line in floating[:10]:
        print(f"      {line}")
    result(not loaded, "spare outputs open", f"{len(loaded)} driving a load")
    for line in loaded[:10]:
        print(f"      {line}")

    # Reach from every register of the control units to the nearest spare of each kind
    registers = defaultdict(list)
    for name, component in components.items():
        unit = name.split(".", 1)[0]
        if unit in UNITS and REGISTER.match(component[0]) and component[1] is not None and component[0] in masters:
            registers[unit].append(centre(component, masters))
    kinds = {master: numpy.array([centre(component, masters) for component in spares.values()
                                  if component[0] == master and component[1] is not None])
             for master in PER_CLUSTER}
    print(f"\nLargest distance in um (x plus y) from a register of each unit to the nearest spare of each kind")
    labels = [master.split("_")[0] for master in PER_CLUSTER]
    print(f"{'unit':<18} {'registers':>9} " + " ".join(f"{label:>8}" for label in labels))
    worst = 0.0
    far = []
    for unit in UNITS:
        if not registers[unit]:
            print(f"{unit:<18} {0:>9}  no register found")
            far.append(f"{unit} has no register")
            continue
        points = numpy.array(registers[unit])
        cells = []
        for master in PER_CLUSTER:
            places = kinds[master]
            if len(places) == 0:
                cells.append(f"{'none':>8}")
                far.append(f"{unit} has no {master}")
                continue
            distance = numpy.abs(points[:, None, :] - places[None, :, :]).sum(axis=2).min(axis=1).max()
            worst = max(worst, distance)
            if distance > arguments.reach_um:
                far.append(f"{unit} to {master}: {distance:.1f} um")
            cells.append(f"{distance:>8.1f}")
        print(f"{unit:<18} {len(points):>9} " + " ".join(cells))
    print()
    result(not far, "reach of the spares", f"largest {worst:.1f} um, plan {arguments.reach_um:g} um")
    for line in far[:10]:
        print(f"      {line}")

    print(f"\nspare check: {'FAIL' if failures else 'PASS'}"
          f"{' (' + ', '.join(failures) + ')' if failures else ''}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--clusters", type=int, required=True, help="clusters of the plan (SPARE_CLUSTERS)")
    parser.add_argument("--reach-um", type=float, required=True, help="reach of the plan in um (SPARE_REACH_UM)")
    arguments = parser.parse_args()
    if arguments.clusters <= 0 or arguments.reach_um <= 0:
        print("ERROR: the plan needs a cluster count and a reach above 0")
        return 2
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
