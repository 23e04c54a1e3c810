#!/usr/bin/env python3
"""Census of the load-enabled flops of a gate-level netlist, by unit and by enable.

A flop has a load enable when its D input, read as a Boolean function of the nets around it, keeps
the flop's own value under some condition: D equals the flop's output (through the hold term of an
AO32 or any other cell) whenever the condition is false. The script builds the fan-in cone of each
D input from the Liberty functions of the cells, cut at flops, ports and SRAM outputs and after a
number of logic levels or inputs (LIMITS), with the shortest paths from the flop's own output to its
D input always kept whole, and computes on truth tables (q: the flop's own value):

  load condition(x) = not (D(x, q=0) holds q=0 and D(x, q=1) holds q=1)

A flop whose load condition is always true loads in every cycle and has no enable. The condition is
named by the net of the cone that carries it (traced back through buffers and inverters, so that the
copies of one enable fall into one group), or else by its function over the cone's inputs. Where the
condition reads the flop's own value (a timer that runs while it is not zero), the tightest net whose
low value makes D hold stands for it. A flop that counts or shifts is grouped by the net that holds
most flops of its register row (the register's enable rather than a bit's own carry). For each enable
the script gives its depth in logic levels from flops or ports (buffers and inverters not counted),
the registers and ports it is computed from, and a source class:

  flop             a flop's output, through buffers or inverters only
  logic on flops   logic on flops (see the levels)
  logic on ports   logic that reads an input port (registers at the ports and what they hand on)
  grant            the picker's grant of the same cycle: the cone reads a window's age matrix, which
                   only the picker's oldest-first select reads (RTL reading)
  match            the line match of the same cycle: the cone reads the queued line addresses with the
                   decoded address, which only the match comparators read together (RTL reading)

RTL_READING holds the RTL's reading where the netlist's is unclear or differs: registers the RTL
assigns in every cycle (no load enable, listed apart), the class of registers whose cone was cut
through their data logic, and flops the netlist leaves undecided. The CSV's class_basis column says
which decided each row. The script fails on an undecided flop or a register split over classes that
the RTL reading does not settle.

Writes a CSV (one row per unit and enable) and prints a summary by unit. Exit 0 on success,
2 when an input is missing or unreadable, a flop cannot be read or classed, or no flop is found.
"""

import argparse
import csv
import hashlib
import io
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_model as nm  # noqa: E402
import power_groups  # noqa: E402

LIMITS = ((6, 16), (12, 20))  # (logic levels, inputs) of a cone; the second try is for undecided flops
HARD_INPUTS = 24  # the feedback paths alone may not take a cone beyond this
UNITS = ("u_line_match", "u_read_window", "u_write_window", "u_read_queue", "u_write_queue", "u_csr",
         "u_host_link", "u_media_port", "u_write_buffer", "u_read_buffer", "u_picker", "u_partition_state",
         "u_clocks")
# Registers (RTL names) that mark an enable computed from the same cycle's grant or match.
GRANT_SOURCES = re.compile(r"^u_(read|write)_window\.older_upper$")
MATCH_ADDRESS = re.compile(r"^u_line_match\.(read|write)_addr$")
MATCH_DECODED = re.compile(r"^u_line_match\.decode_addr$")


def register_name(instance):
    """RTL register of a flop instance: the name without bit indices and the synthesis suffix."""
    name = instance.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", name)


def register_row(instance):
    """A flop's register row: its RTL name without the last bit index (one timer of an array of timers)."""
    name = instance.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(instance):
    head = instance.split(".", 1)[0]
    return head if "." in instance and head in UNITS else ("top" if "." not in instance else head)


_patterns = {}


def variable(index, count):
    key = (index, count)
    if key not in _patterns:
        width = 1 << index
        block = ((1 << width) - 1) << width
        size = width * 2
        total = 1 << count
        pattern = block
        while size < total:
            pattern |= pattern << size
            size *= 2
        _patterns[key] = pattern & ((1 << total) - 1)
    return _patterns[key]


def cofactors(table, index, count):
    pattern = variable(index, count)
    width = 1 << index
    ones = (1 << (1 << count)) - 1
    low = table & ~pattern & ones
    low |= low << width
    high = table & pattern
    high |= high >> width
    return low & ones, high & ones


class Census:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.functions = {}
        self.level_memo = {}
        self.source_memo = {}
        self.path_memo = {}

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            self.functions[key] = nm.compile_function(self.cells[cell_name].function[pin])
        return self.functions[key]

    def expandable(self, net):
        """The driving instance and pin of a net that a cone may pass, or None at a cut point."""
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] is None:
            return None
        instance, pin = driver
        cell = self.cells[self.netlist.instances[instance][0]]
        if cell.kind in ("logic", "buffer", "inverter", "tie") and pin in cell.function:
            return instance, pin
        return None

    def root(self, net):
        """Source of a net through buffers and inverters: (net, inverted)."""
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] is None:
                break
            cell = self.cells[self.netlist.instances[driver[0]][0]]
            if cell.kind not in ("buffer", "inverter"):
                break
            inverted ^= cell.kind == "inverter"
            net = nm.pin_net(self.netlist, driver[0], cell.inputs[0])
            if net is None:
                break
        return net, inverted

    def levels(self, net):
        """Longest path in logic cells (buffers and inverters not counted) from a flop, port or constant."""
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if current in self.level_memo and not done:
                continue
            expand = self.expandable(current)
            if expand is None:
                self.level_memo[current] = 0
                continue
            instance, pin = expand
            cell = self.cells[self.netlist.instances[instance][0]]
            inputs = [nm.pin_net(self.netlist, instance, name) for name in cell.inputs
                      if name in self.netlist.instances[instance][1]]
            inputs = [one for one in inputs if one is not None]
            if done:
                step = 0 if cell.kind in ("buffer", "inverter") else 1
                self.level_memo[current] = step + max((self.level_memo[one] for one in inputs), default=0)
            else:
                if current in self.level_memo:
                    continue
                self.level_memo[current] = None
                stack.append((current, True))
                for one in inputs:
                    if one not in self.level_memo:
                        stack.append((one, False))
                    elif self.level_memo[one] is None:
                        raise nm.Unreadable(f"a combinational loop through net {one}")
        return self.level_memo[net]

    def sources(self, net):
        """Registers (RTL names) and input ports in the combinational fan-in of a net."""
        if net in self.source_memo:
            return self.source_memo[net]
        found = set()
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            expand = self.expandable(current)
            if expand is None:
                driver = self.netlist.driver.get(current)
                if driver is None:
                    continue
                if driver[0] is None:
                    found.add("port " + re.sub(r"\[\d+\]", "", driver[1]))
                else:
                    cell = self.cells[self.netlist.instances[driver[0]][0]]
                    found.add(register_name(driver[0]) if cell.kind == "flop" else f"{cell.kind} {register_name(driver[0])}")
                continue
            instance, _ = expand
            cell = self.cells[self.netlist.instances[instance][0]]
            for name in cell.inputs:
                one = nm.pin_net(self.netlist, instance, name) if name in self.netlist.instances[instance][1] else None
                if one is not None and one not in seen:
                    seen.add(one)
                    stack.append(one)
        self.source_memo[net] = frozenset(found)
        return self.source_memo[net]

    def flop_relation(self, instance):
        """(D net, output net, inverted): the output takes D (or not D) at the clock edge in function mode."""
        cell_name, pins = self.netlist.instances[instance]
        cell = self.cells[cell_name]
        state, state_inverted, next_state, _ = cell.ff
        if "D" not in cell.inputs:
            raise nm.Unreadable(f"flop cell {cell_name} has no D pin")
        values = {name: 0 for name in cell.inputs}
        values["D"] = 0b10  # a two-row truth table of D; scan and reset pins at 0
        function = nm.compile_function(next_state)
        table = function(values, 0b11)
        if table == 0b10:
            follows_inverted = False
        elif table == 0b01:
            follows_inverted = True
        else:
            raise nm.Unreadable(f"flop cell {cell_name}: next state '{next_state}' is neither D nor !D with the other inputs at 0")
        outputs = [pin for pin in cell.outputs if pin in pins and nm.pin_net(self.netlist, instance, pin)]
        for pin in outputs:
            text = cell.function.get(pin, "").replace(" ", "")
            if text in (state, f"({state})"):
                return nm.pin_net(self.netlist, instance, "D"), nm.pin_net(self.netlist, instance, pin), follows_inverted
            if state_inverted and text in (state_inverted, f"({state_inverted})"):
                return nm.pin_net(self.netlist, instance, "D"), nm.pin_net(self.netlist, instance, pin), not follows_inverted
        return nm.pin_net(self.netlist, instance, "D"), None, follows_inverted

    def enable(self, instance):
        """None for a flop with no load enable; {"candidates": {net: (weight, reads_itself, update)}},
        {"function": (key, support, update)} or {"undecided": reason} otherwise."""
        for max_levels, max_inputs in LIMITS:
            found = self.enable_within(instance, max_levels, max_inputs)
            if not (isinstance(found, dict) and "undecided" in found):
                return found
        return found

    def inputs_of(self, net):
        expand = self.expandable(net)
        if expand is None:
            return []
        instance_name, _ = expand
        pins = self.netlist.instances[instance_name][1]
        cell = self.cells[self.netlist.instances[instance_name][0]]
        found = []
        for name in cell.inputs:
            one = nm.pin_net(self.netlist, instance_name, name) if name in pins else None
            if one is not None:
                found.append(one)
        return found

    def feedback_path(self, d_net, q_net):
        """Nets on the combinational paths from the flop's output to its D input, or None when there are none."""
        back = {d_net}
        stack = [d_net]
        while stack:
            for one in self.inputs_of(stack.pop()):
                if one not in back and one != q_net:
                    back.add(one)
                    stack.append(one)
                elif one == q_net:
                    back.add(q_net)
        if q_net not in back:
            return None
        # Forward from q within the backward cone.
        fanout = defaultdict(list)
        for net in back:
            for one in self.inputs_of(net) if net != q_net else ():
                if one in back:
                    fanout[one].append(net)
        # Distances along the paths from q (forward) and from D (backward), in cells.
        from_q = {q_net: 0}
        queue = [q_net]
        for net in queue:
            for one in fanout[net]:
                if one not in from_q:
                    from_q[one] = from_q[net] + 1
                    queue.append(one)
        to_d = {d_net: 0}
        queue = [d_net]
        for net in queue:
            for one in self.inputs_of(net) if net != q_net else ():
                if one in from_q and one not in to_d:
                    to_d[one] = to_d[net] + 1
                    queue.append(one)
        on_path = [net for net in from_q if net in to_d]
        shortest = min(from_q[net] + to_d[net] for net in on_path)
        # Only the shortest feedback paths (and those one or two cells longer) are kept whole; a longer
        # loop, such as one through an arbiter that reads the flop, is cut like any other input.
        return {net for net in on_path if from_q[net] + to_d[net] <= shortest + 2}

    def enable_within(self, instance, max_levels, max_inputs):
        d_net, q_net, inverted = self.flop_relation(instance)
        if d_net is None or q_net is None:
            return None
        path = self.path_memo.get(instance, False)
        if path is False:
            path = self.path_memo[instance] = self.feedback_path(d_net, q_net)
        if path is None:
            return None
        # Cone: breadth first from D, logic levels counted without buffers and inverters. Nets on the
        # feedback path are always expanded, so that the flop's own output is an input of the cone.
        depth = {d_net: 0}
        order = [d_net]
        cut = False
        leaves = []
        index = 0
        while index < len(order):
            net = order[index]
            index += 1
            expand = None if net == q_net else self.expandable(net)
            if expand is None or (net not in path and (depth[net] >= max_levels
                                                       or len(leaves) + (len(order) - index) > max_inputs)):
                leaves.append(net)
                if expand is not None:
                    cut = True
                continue
            instance_name, _ = expand
            cell = self.cells[self.netlist.instances[instance_name][0]]
            step = 0 if cell.kind in ("buffer", "inverter") else 1
            for one in self.inputs_of(net):
                if one not in depth:
                    depth[one] = depth[net] + step
                    order.append(one)
        if len(leaves) > HARD_INPUTS:
            return {"undecided": f"{len(leaves)} inputs on the feedback paths, above {HARD_INPUTS}"}
        if q_net not in leaves:
            return None
        count = len(leaves)
        ones = (1 << (1 << count)) - 1
        tables = {net: variable(position, count) for position, net in enumerate(leaves)}
        # Evaluate in topological order: a net may feed cells found at several depths.
        stack = [(d_net, False)]
        while stack:
            net, ready = stack.pop()
            if net in tables:
                continue
            instance_name, pin = self.expandable(net)
            cell_name, pins = self.netlist.instances[instance_name]
            cell = self.cells[cell_name]
            inputs = {}
            for name in cell.inputs:
                nets = pins.get(name)
                if not nets:
                    raise nm.Unreadable(f"instance {instance_name}: input {name} is not connected")
                inputs[name] = nets[0] if nets[0].startswith("1'b") else self.netlist.canonical(nets[0])
            waiting = [one for one in inputs.values() if not one.startswith("1'b") and one not in tables]
            if waiting:
                if ready:
                    raise nm.Unreadable(f"a combinational loop through net {net}")
                stack.append((net, True))
                stack.extend((one, False) for one in waiting)
                continue
            values = {name: (ones if one == "1'b1" else 0) if one.startswith("1'b") else tables[one]
                      for name, one in inputs.items()}
            tables[net] = self.function(cell_name, pin)(values, ones) & ones
        d_table = tables[d_net]
        q_index = leaves.index(q_net)
        q_table = tables[q_net]
        hold_value = (ones & ~q_table) if inverted else q_table
        same = ones & ~(d_table ^ hold_value)
        d_low, d_high = cofactors(d_table, q_index, count)
        # Covers: every net of the cone, either polarity, whose false value makes D hold the flop's value.
        # A cover may read the flop itself (a timer that runs while it is not zero).
        covers = {}
        exact_nets = []
        same_low, same_high = cofactors(same, q_index, count)
        exact = ones & ~(same_low & same_high)  # the load condition free of the flop's own value
        for net in order:
            if net in (d_net, q_net):
                continue
            table = tables[net]
            for enable in (table, ones & ~table):
                if enable in (0, ones) or ~enable & ~same & ones:
                    continue
                root, _ = self.root(net)
                if root == q_net:
                    continue
                if enable == exact:
                    exact_nets.append(root)
                low, high = cofactors(enable, q_index, count)
                update = bool((d_low ^ d_high) & low & high)
                weight = enable.bit_count()
                known = covers.get(root)
                if known is None or weight < known[0]:
                    covers[root] = (weight, low != high, update)
        if exact != ones:
            low, high = cofactors(exact, q_index, count)
            update = bool((d_low ^ d_high) & low & high)
            if exact_nets:
                # The net nearest the flop's sources that carries the load condition.
                return {"exact": (exact_nets[-1], None, update), "covers": covers}
            # No one net carries it: name it by its function over the inputs that it depends on.
            support = []
            for position, net in enumerate(leaves):
                low, high = cofactors(exact, position, count)
                if low != high:
                    support.append((self.root(net)[0], position))
            support.sort()
            if len(support) <= 12:
                # The table over its inputs in name order, so that equal conditions get equal keys.
                canonical = 0
                for row in range(1 << len(support)):
                    source_row = sum(1 << position for bit, (_, position) in enumerate(support) if row >> bit & 1)
                    canonical |= (exact >> source_row & 1) << row
            else:
                canonical = exact
            names = [name for name, _ in support]
            digest = hashlib.sha1(f"{names} {canonical:x}".encode()).hexdigest()[:10]
            key = f"function of {len(names)} nets #{digest}"
            return {"exact": (key, [name for name, _ in support], update), "covers": covers}
        if covers:
            # The load condition reads the flop's own value; the tightest cover stands for it.
            root, (_, _, update) = min(covers.items(), key=lambda item: (item[1][0], item[0]))
            return {"exact": (root, None, update), "covers": covers, "reads_itself": True}
        # With the cone cut short, an input may read the flop's own value and hide a hold.
        return {"undecided": f"cone cut at {max_levels} levels or {max_inputs} inputs"} if cut else None


def describe_sources(found):
    registers = sorted(one for one in found if not one.startswith("port "))
    ports = sorted(one[5:] for one in found if one.startswith("port "))
    return registers, ports


def classify(census, enable_net, sources, levels):
    registers, ports = describe_sources(sources)
    if any(GRANT_SOURCES.match(one) for one in registers):
        return "grant", "RTL: the cone reads a window's age matrix, which only the picker's oldest-first select reads"
    if any(MATCH_ADDRESS.match(one) for one in registers) and any(MATCH_DECODED.match(one) for one in registers):
        return "match", "RTL: the cone reads the queued line addresses and the decoded address, which only the match comparators read together"
    if ports:
        return "logic on ports", "netlist"
    if levels == 0:
        return "flop", "netlist"
    return "logic on flops", "netlist"


# The RTL's reading, where the netlist's is unclear or differs (release 1.1's RTL).
# "none": the RTL assigns the register in every cycle, so it has no load enable, although its next value
#         may equal its old one (a counter that adds zero, a flag that an AND clears); such flops are listed
#         apart and not counted as load-enabled.
# a class: the register has a load enable of that class; used where the netlist leaves a flop undecided
#         or splits one register over classes because a cone was cut through the data logic.
RTL_READING = {
    "u_clocks.phase_q": ("none", "phase_q <= div_sync ? 0 : phase_q + 1 in every cycle"),
    "u_clocks.state_q": ("none", "state_q <= state_next in every cycle"),
    "u_csr.write_address_held": ("none", "assigned write_address_next in every cycle out of reset"),
    "u_csr.write_data_held": ("none", "assigned write_data_next in every cycle out of reset"),
    "u_host_link.forward_count": ("none", "forward_count + push - commit in every cycle out of the flush"),
    "u_host_link.owed_beats": ("none", "owed_beats <= owed_next in every cycle out of reset"),
    "u_host_link.stage_a_valid": ("none", "stage_a_valid <= stage_a_next in every cycle out of the flush"),
    "u_host_link.stage_b_valid": ("none", "stage_b_valid <= stage_b_next in every cycle out of the flush"),
    "u_host_link.write_slot_count": ("none", "count + push - pop in every cycle out of the flush"),
    "u_host_link.wdata_ready_q": ("none", "assigned in every cycle out of reset"),
    "u_picker.read_bus_free": ("none", "assigned in both arms of 'if (phase == 2)'"),
    "u_picker.write_bus_free": ("none", "assigned in both arms of 'if (phase == 2)'"),
    "u_picker.write_first": ("none", "assigned in both arms of 'if (take_write)'"),
    "u_read_queue.list_count": ("none", "list_count + append - refill in every cycle out of the flush"),
    "u_write_queue.list_count": ("none", "list_count + append - refill in every cycle out of the flush"),
    "u_read_queue.queued": ("none", "queued <= queued_next in every cycle"),
    "u_write_queue.queued": ("none", "queued <= queued_next in every cycle"),
    "u_read_queue.used_count": ("none", "used_count + alloc - frees in every cycle out of the flush"),
    "u_write_queue.used_count": ("none", "used_count + alloc - frees in every cycle out of the flush"),
    "u_read_queue.window_count": ("none", "window_count + insert - pick in every cycle out of the flush"),
    "u_write_queue.window_count": ("none", "window_count + insert - pick in every cycle out of the flush"),
    "u_read_window.busy": ("none", "busy <= busy_next | grant_pair in every cycle"),
    "u_write_window.busy": ("none", "busy <= busy_next | grant_pair | die terms in every cycle"),
    "u_partition_state.recovery_timer": (
        "logic on flops", "written under the flush, the registered pick of its partition (pick_valid, "
        "pick_partition) or while not zero; the netlist's cone of bit 0 reads the timer through its comparator"),
    "u_partition_state.recovery_load_above": ("flop", "loads when phase is 0 or 2, that is when phase_q[0] is low"),
    "u_line_match.count_vector": ("logic on flops", "loads under new_write (alloc_valid, alloc_write, req_flush); "
                                  "the match vector is its data, not its enable"),
    "u_picker.slot_addr": ("logic on flops", "loads under the flush or slot_index == k (the phase); the pick is its data"),
    "u_picker.slot_tag": ("logic on flops", "loads under the flush or slot_index == k (the phase); the pick is its data"),
}
CLASSES = ("flop", "logic on flops", "logic on ports", "grant", "match")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist", help="flat gate-level netlist (synthesized or final)")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: the kit's TT files and its SRAM Liberty)")
    parser.add_argument("--csv", required=True, help="CSV to write")
    parser.add_argument("--name", default=None, help="name of the netlist or run for the CSV's header")
    args = parser.parse_args()
    try:
        libraries = args.liberty or power_groups.default_liberty_files() + power_groups.default_macro_liberty()
        cells = nm.read_liberty(libraries)
        netlist = nm.connect(nm.read_verilog(args.netlist), cells)
        census = Census(netlist, cells)
        flops = sorted(name for name, (cell, _) in netlist.instances.items() if cells[cell].kind == "flop")
        if not flops:
            raise nm.Unreadable(f"{args.netlist}: no flop")
        results = {}
        undecided = {}
        per_unit = Counter()
        shared = Counter()
        for flop in flops:
            per_unit[unit_of(flop)] += 1
            found = census.enable(flop)
            if found is None:
                continue
            if "undecided" in found:
                undecided[flop] = found["undecided"]
                continue
            results[flop] = found
            for root in found["covers"]:
                shared[(register_row(flop), root)] += 1
        problems = []
        # A flop is grouped by its load condition: the net that carries it, or its function. When the flop
        # counts or shifts (its next value reads its own), it is grouped by the cover shared by most flops of
        # its register row instead: the register's enable rather than a bit's own carry.
        groups = defaultdict(list)
        for flop, found in results.items():
            key, support, update = found["exact"]
            reads_itself = bool(found.get("reads_itself"))
            if update and found["covers"]:
                key = min(found["covers"].items(), key=lambda item: (-shared[(register_row(flop), item[0])],
                                                                     item[1][0], item[0]))[0]
                support = None
            # Registers that the RTL assigns in every cycle form rows of their own.
            apart = RTL_READING.get(register_name(flop), ("",))[0] == "none"
            groups[(unit_of(flop), key, apart)].append((flop, key if support is None else None, support, reads_itself, update))
        for flop, reason in sorted(undecided.items()):
            reading = RTL_READING.get(register_name(flop))
            if reading is None:
                problems.append(f"{flop}: the netlist leaves it undecided ({reason}) and no RTL reading is given")
            elif reading[0] != "none":
                groups[(unit_of(flop), f"RTL {register_row(flop)}", False)].append((flop, None, None, True, True))
        rows = []
        for (unit, key, _), members in groups.items():
            _, enable_net, support, _, _ = members[0]
            held = Counter(register_name(member[0]) for member in members)
            readings = [RTL_READING.get(name) for name in held]
            if key.startswith("RTL "):
                levels, sources, origin = "", frozenset(), "the RTL (the netlist's cone left it undecided)"
            elif enable_net is not None:
                levels = census.levels(enable_net)
                sources = census.sources(enable_net)
                driver = netlist.driver.get(enable_net)
                if driver is None:
                    origin = "undriven"
                elif driver[0] is None:
                    origin = f"port {driver[1]}"
                else:
                    kind = cells[netlist.instances[driver[0]][0]].kind
                    origin = f"flop {register_name(driver[0])}" if kind == "flop" else f"{kind} cell {driver[0]}"
            else:
                levels = 1 + max(census.levels(net) for net in support)
                sources = frozenset().union(*(census.sources(net) for net in support))
                origin = "no single net carries it"
            if all(reading is not None for reading in readings) and len({reading for reading in readings}) == 1:
                source_class, basis = readings[0][0], "RTL: " + readings[0][1]
                if source_class == "none":
                    source_class = "no RTL enable"
            elif key.startswith("RTL "):
                problems.append(f"group {key}: no single RTL reading for {sorted(held)}")
                continue
            else:
                source_class, basis = classify(census, enable_net, sources, levels)
            registers, ports = describe_sources(sources)
            rows.append({
                "unit": unit,
                "enable": key if enable_net is None else f"net {key}",
                "enable_source": origin,
                "flops": len(members),
                "registers": " ".join(f"{name}:{count}" for name, count in sorted(held.items())),
                "levels": levels,
                "form": "/".join(sorted({"update" if member[4] else "load" for member in members})),
                "reads_own_value": "yes" if any(member[3] for member in members) else "no",
                "class": source_class,
                "class_basis": basis,
                "source_registers": " ".join(registers) if len(registers) <= 12 else
                " ".join(registers[:12]) + f" (+{len(registers) - 12} more)",
                "source_ports": " ".join(ports),
            })
        # One register, one class: where cones cut through data logic split a register, the RTL must decide.
        register_classes = defaultdict(set)
        for row in rows:
            for entry in row["registers"].split():
                register_classes[entry.rsplit(":", 1)[0]].add(row["class"])
        for name, found_classes in sorted(register_classes.items()):
            if len(found_classes) > 1:
                problems.append(f"register {name} falls in classes {sorted(found_classes)}; give its RTL reading")
        if problems:
            raise nm.Unreadable("; ".join(problems))
    except nm.Unreadable as error:
        print(f"ERROR {error}")
        return 2
    rows.sort(key=lambda row: (UNITS.index(row["unit"]) if row["unit"] in UNITS else len(UNITS), row["registers"], row["enable"]))
    out = io.StringIO()
    out.write(f"# Generated by scripts/enable_census.py from {args.name or args.netlist}; do not edit.\n")
    out.write(f"# One row per unit and load enable; cone limits (levels, inputs) {LIMITS}; 'no RTL enable' rows are\n"
              "# registers that the RTL assigns in every cycle and are not counted as load-enabled.\n")
    writer = csv.DictWriter(out, fieldnames=list(rows[0].keys()), lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    Path(args.csv).write_text(out.getvalue())

    total = sum(per_unit.values())
    units = list(UNITS) + ["top"] + sorted(unit for unit in per_unit if unit not in UNITS and unit != "top")
    print(f"Load-enabled flops by unit and source class, {args.name or args.netlist}: {total} flops")
    header = (f"{'unit':18s} {'flops':>6s} {'enabled':>7s} {'share':>6s} {'enables':>7s} "
              + " ".join(f"{name:>14s}" for name in CLASSES) + f" {'no RTL enable':>13s} {'in groups >= 8':>14s}")
    print(header)
    grand = Counter()
    for unit in units + ["total"]:
        unit_rows = [row for row in rows if unit == "total" or row["unit"] == unit]
        counted = [row for row in unit_rows if row["class"] in CLASSES]
        by_class = Counter()
        for row in unit_rows:
            by_class[row["class"]] += row["flops"]
        flops_here = total if unit == "total" else per_unit[unit]
        enabled = sum(row["flops"] for row in counted)
        share = 100 * enabled / flops_here if flops_here else 0
        grouped = sum(row["flops"] for row in counted if row["flops"] >= 8)
        print(f"{unit:18s} {flops_here:6d} {enabled:7d} {share:5.1f}% {len(counted):7d} "
              + " ".join(f"{by_class[name]:14d}" for name in CLASSES) + f" {by_class['no RTL enable']:13d} {grouped:14d}")
    print()
    buckets = ((1, 2), (3, 4), (5, 8), (9, 99))
    print("Flops whose enable is logic on flops, by the enable's depth in logic levels")
    print(f"{'unit':18s} " + " ".join(f"{f'{low}-{high}' if high < 99 else f'{low}+':>8s}" for low, high in buckets)
          + f" {'by RTL':>8s}")
    for unit in units + ["total"]:
        unit_rows = [row for row in rows if (unit == "total" or row["unit"] == unit) and row["class"] == "logic on flops"]
        counts = [sum(row["flops"] for row in unit_rows if row["levels"] != "" and low <= row["levels"] <= high)
                  for low, high in buckets]
        by_rtl = sum(row["flops"] for row in unit_rows if row["levels"] == "")
        if any(counts) or by_rtl or unit == "total":
            print(f"{unit:18s} " + " ".join(f"{count:8d}" for count in counts) + f" {by_rtl:8d}")
    left = Counter(register_name(flop) for flop in undecided if RTL_READING[register_name(flop)][0] == "none")
    if left:
        print(f"Undecided by the netlist, no load enable by the RTL: {sum(left.values())} flops ("
              + ", ".join(f"{name} {count}" for name, count in sorted(left.items())) + ")")
    unused = sorted(name for name in RTL_READING if not any(name == register_name(flop) for flop in flops))
    if unused:
        print(f"RTL readings for registers not in this netlist: {' '.join(unused)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
