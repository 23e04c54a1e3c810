#!/usr/bin/env python3
"""Trieste-MPS cycle-level reference model"""

import argparse
import heapq
import random
import sys
from collections import deque
from dataclasses import dataclass, replace

QUEUE_SLOTS = 64
FORWARD_ENTRIES = 8
CREDIT_MARGIN = 3
RING_CYCLES = 32
AGE_TICK = 16
LINE_BYTES = 64
DFI_MHZ = 225

# reset sequence in core cycles, and the flush loads for the longest register times
DRAIN_CYCLES = 20
FLUSH_CYCLES = 4
HOLD_CYCLES = 96
FLUSH_BUSY = 255
FLUSH_RECOVERY = 510

# host side latencies in core cycles, from the data path of the specification
LINE_COMPLETE_DELAY = 4
READ_RETURN_DELAY = 8
WRITE_FREE_DELAY = 2


@dataclass
class Registers:
    t_read: int = 24
    t_write: int = 96
    t_wtr: int = 32
    read_latency: int = 8
    die_write_limit: int = 4
    write_watermark: int = 40
    age_limit: int = 64
    window_depth: int = 32

    def busy_cycles(self, write):
        return max(self.t_write if write else self.t_read, 1)


class Entry:
    """One accepted read or write, from its slot allocation to its free."""

    def __init__(self, write, slot, address, accepted):
        self.write = write
        self.slot = slot
        self.address = address
        self.partition = address & 63
        self.pair = self.partition >> 1
        self.die = self.partition >> 4
        self.accepted = accepted
        self.queued = False
        self.successor = None
        self.read_waits = 0
        self.write_wait = False
        self.complete = False
        self.forwards = 0
        self.age = 0
        self.slot_time = None
        self.window_time = None
        self.sent = False


class Scheduler:
    def __init__(self, registers, traffic, aged_write_first=True, flush_loads="longest", turns="on"):
        self.registers = registers
        self.traffic = traffic
        self.aged_write_first = aged_write_first
        # "off" is the earlier rule without turns, and "held" a broken one in which reads keep the turn
        self.turns = turns
        self.flush_loads = flush_loads
        self.cycle = 0

        # queues, windows and arrival lists
        self.read_slots = [None] * QUEUE_SLOTS
        self.write_slots = [None] * QUEUE_SLOTS
        self.read_window = []
        self.write_window = []
        self.read_arrivals = deque()
        self.write_arrivals = deque()

        # command pipeline and the registered pick
        self.decode_stage = None
        self.match_stage = None
        self.insert_stage = None
        self.registered_pick = None

        # partition state and the picker's flops
        self.busy_timer = [0] * 64
        self.recovery_timer = [0] * 64
        self.write_running = [False] * 64
        self.busy = [False] * 32
        self.recovered = [True] * 64
        self.read_aged = [False] * 64
        self.write_aged = [False] * 32
        self.aged_write_waits = False
        self.turn = [False] * 64
        self.read_closed = [False] * 64
        self.write_closed = [False] * 32
        self.die_full = [False] * 4
        self.ready = [False] * QUEUE_SLOTS
        self.ring = [False] * RING_CYCLES
        self.read_bus_free = True
        self.write_bus_free = True

        # reset sequence: stage and the core cycle at which it ends
        self.reset_stage = None
        self.reset_until = 0
        self.flush_end = None

        # host link
        self.cmd_ready = False
        self.wdata_ready = False
        self.owed_beats = deque()
        self.forward_queue = deque()
        self.return_list = deque()
        self.return_busy_until = 0
        self.serve_forward = False

        # timed events: (core cycle, action, argument)
        self.events = []
        self.sequence = 0

        # statistics
        self.bus_used = {}
        self.picks = []
        self.accepted_commands = 0
        self.forwarded = 0
        self.write_level = []

    # Helpers

    def phase(self, cycle=None):
        return (self.cycle if cycle is None else cycle) % 4

    def dfi(self, cycle=None):
        return (self.cycle if cycle is None else cycle) // 4

    def later(self, delay, action, argument):
        self.sequence += 1
        heapq.heappush(self.events, (self.cycle + delay, self.sequence, action, argument))

    def queued_writes(self):
        return sum(1 for entry in self.write_slots if entry is not None and entry.queued)

    def free_count(self, slots):
        return sum(1 for entry in slots if entry is None)

    @staticmethod
    def slot_dfi(cycle):
        return (cycle + 5) // 4

    def data_dfi(self, cycle, write):
        return self.slot_dfi(cycle) + (2 if write else self.registers.read_latency)

    # Picker

    def aged(self, entry):
        return bool(self.registers.age_limit) and entry.age > self.registers.age_limit

    def reserved(self, pair):
        return self.read_aged[2 * pair] or self.read_aged[2 * pair + 1] or self.write_aged[pair]

    def read_eligible(self, entry, write_first):
        if self.busy[entry.pair] or not self.recovered[entry.partition]:
            return False
        if not self.read_bus_free:
            return False
        if write_first and self.data_dfi(self.cycle, False) % 2:
            return False
        # the earlier rule closes a pair to every read while a ready aged write waits
        if self.read_closed[entry.partition] if self.turns != "off" else self.write_aged[entry.pair]:
            return False
        return self.aged(entry) or not self.reserved(entry.pair)

    def write_eligible(self, entry):
        return (self.ready[entry.slot] and not self.busy[entry.pair]
                and not self.die_full[entry.die] and self.write_bus_free
                and not self.write_closed[entry.pair]
                and (self.aged(entry) or not self.reserved(entry.pair)))

    def choose(self):
        if self.reset_stage is not None:
            return None
        above = self.queued_writes() > self.registers.write_watermark
        write_first = above or (self.aged_write_waits and self.aged_write_first)
        read = next((entry for entry in self.read_window if self.read_eligible(entry, write_first)), None)
        write = next((entry for entry in self.write_window if self.write_eligible(entry)), None)
        if write is not None and (read is None or write_first):
            return write
        return read

    # Line match, from the state at the start of the cycle

    def match_visible(self, entry):
        return entry is not None and entry.queued and entry is not self.registered_pick

    def line_match(self):
        entry = self.match_stage
        if entry is None:
            return None
        source = None
        for write in self.write_slots:
            if self.match_visible(write) and write.address == entry.address and write.successor is None:
                source = write
        linked = []
        if entry.write:
            linked = [read for read in self.read_slots
                      if self.match_visible(read) and read.address == entry.address and read.successor is None]
        return entry, source, linked

    def apply_match(self, result):
        if result is None:
            return None
        entry, source, linked = result
        if not entry.write:
            if source is not None:
                # forwarded, so the read slot goes back
                source.forwards += 1
                self.read_slots[entry.slot] = None
                self.forward_queue.append((entry, source))
                self.forwarded += 1
                return None
            entry.queued = True
            return entry
        entry.queued = True
        entry.write_wait = source is not None
        if source is not None:
            source.successor = entry
        for read in linked:
            read.successor = entry
        entry.read_waits = len(linked)
        return entry

    # Bookkeeping of the registered pick

    def book(self, pick):
        registers = self.registers
        if not pick.write:
            self.busy_timer[pick.partition] = registers.busy_cycles(False) - 1
            if pick.successor is not None:
                assert pick.successor.read_waits > 0, "write-wait count underflow"
                pick.successor.read_waits -= 1
        else:
            self.busy_timer[pick.partition] = registers.busy_cycles(True) - 1
            self.recovery_timer[pick.partition] = registers.busy_cycles(True) + registers.t_wtr - 1
            self.write_running[pick.partition] = registers.busy_cycles(True) > 1
            if pick.successor is not None:
                pick.successor.write_wait = False
        pick.successor = None
        pick.queued = False

        # a write gives its pair's partitions the turn, and a read takes its own back
        if pick.write:
            self.turn[2 * pick.pair] = self.turn[2 * pick.pair + 1] = True
        elif self.turns != "held":
            self.turn[pick.partition] = False
        index = self.data_dfi(self.cycle - 1, pick.write) % RING_CYCLES
        assert not self.ring[index], "ring cycle claimed twice"
        self.ring[index] = True

    # Flops for the next cycle

    def precompute(self, grant, ready, recovery, turn):
        """Busy, die and bus bits from the next timers and ring, the rest from the cycle's start."""
        registers = self.registers
        for pair in range(32):
            self.busy[pair] = self.busy_timer[2 * pair] != 0 or self.busy_timer[2 * pair + 1] != 0
        if grant is not None:
            self.busy[grant.pair] = True

        for die in range(4):
            running = sum(self.write_running[16 * die:16 * die + 16])
            if grant is not None and grant.write and grant.die == die:
                running += 1
            self.die_full[die] = running >= max(registers.die_write_limit, 1)

        self.recovered = [timer == 0 for timer in recovery]

        # the mode follows the registered pairs of ready aged writes that no read's turn closes, one cycle later
        self.aged_write_waits = any(aged and not closed for aged, closed in zip(self.write_aged, self.write_closed))

        self.read_aged = [False] * 64
        self.write_aged = [False] * 32
        for entry in self.read_window:
            if self.aged(entry):
                self.read_aged[entry.partition] = True
        for entry in self.write_window:
            if self.aged(entry) and ready[entry.slot]:
                self.write_aged[entry.pair] = True

        # close pairs by turn, from these aged bits and the turns at the start of the cycle
        if self.turns != "off":
            self.read_closed = [self.write_aged[partition >> 1] and not turn[partition] for partition in range(64)]
            self.write_closed = [self.read_aged[2 * pair] and turn[2 * pair]
                                 or self.read_aged[2 * pair + 1] and turn[2 * pair + 1] for pair in range(32)]

        self.ready = ready

        if self.phase() == 2:
            group_slot = self.slot_dfi(self.cycle + 1)
            read_cycle = group_slot + registers.read_latency
            write_cycle = group_slot + 2
            self.read_bus_free = not self.ring[read_cycle % RING_CYCLES]
            self.write_bus_free = not self.ring[write_cycle % RING_CYCLES]
            if grant is not None:
                claimed = self.data_dfi(self.cycle, grant.write)
                self.read_bus_free &= claimed != read_cycle
                self.write_bus_free &= claimed != write_cycle
        elif grant is not None:
            if grant.write:
                self.write_bus_free = False
            else:
                self.read_bus_free = False

    # Host link

    def host_edge(self):
        """Work done at a clk_h edge, which starts a phase 0 or phase 2 core cycle."""
        if self.cmd_ready and self.traffic.offering(self.cycle):
            write, address = self.traffic.take()
            slots = self.write_slots if write else self.read_slots
            slot = next((index for index, entry in enumerate(slots) if entry is None), None)
            assert slot is not None, "command accepted with no free slot"
            entry = Entry(write, slot, address, self.cycle)
            slots[slot] = entry
            self.decode_stage = entry
            self.accepted_commands += 1
            if write:
                self.owed_beats.append([entry, 2])

        # write beats, one per clk_h cycle
        if self.wdata_ready and self.owed_beats:
            head = self.owed_beats[0]
            head[1] -= 1
            if head[1] == 0:
                self.owed_beats.popleft()
                self.later(LINE_COMPLETE_DELAY, "complete", head[0])

        # read return, one line per two clk_h cycles, alternating with forwarded reads
        if self.cycle >= self.return_busy_until:
            forward_waits = bool(self.forward_queue) and self.forward_queue[0][1].complete
            if forward_waits and (self.serve_forward or not self.return_list):
                read, write = self.forward_queue.popleft()
                self.later(READ_RETURN_DELAY, "forward done", write)
                self.return_busy_until = self.cycle + 4
                self.serve_forward = False
            elif self.return_list:
                slot = self.return_list.popleft()
                self.later(READ_RETURN_DELAY, "read done", slot)
                self.return_busy_until = self.cycle + 4
                self.serve_forward = True

        # ready registers for the next clk_h edge
        self.cmd_ready = (self.reset_stage in (None, "hold")
                          and self.free_count(self.read_slots) >= CREDIT_MARGIN
                          and self.free_count(self.write_slots) >= CREDIT_MARGIN
                          and FORWARD_ENTRIES - len(self.forward_queue) >= CREDIT_MARGIN)
        self.wdata_ready = bool(self.owed_beats)

    def run_events(self):
        while self.events and self.events[0][0] <= self.cycle:
            _, _, action, argument = heapq.heappop(self.events)
            if action == "complete":
                argument.complete = True
            elif action == "read data":
                self.return_list.append(argument)
            elif action == "read done":
                self.read_slots[argument] = None
            elif action == "write sent":
                argument.sent = True
                if argument.forwards == 0:
                    self.write_slots[argument.slot] = None
            elif action == "forward done":
                argument.forwards -= 1
                if argument.forwards == 0 and argument.sent:
                    self.write_slots[argument.slot] = None

    # Resets

    def reset(self, host):
        """Assert a reset; the picker picks nothing from this cycle on."""
        self.reset_stage = "drain"
        self.reset_until = self.cycle + DRAIN_CYCLES
        if host:
            self.registers = Registers(window_depth=self.registers.window_depth)
            self.owed_beats.clear()

    def advance_reset(self):
        if self.reset_stage is None or self.cycle < self.reset_until:
            return
        if self.reset_stage == "drain":
            self.reset_stage = "flush"
            self.reset_until = self.cycle + FLUSH_CYCLES
        elif self.reset_stage == "flush":
            self.reset_stage = "hold"
            self.reset_until = self.cycle + HOLD_CYCLES
            self.flush_end = self.cycle
        else:
            self.reset_stage = None

    def flush(self):
        """Clear the request state and load the partition timers, in every flush cycle."""
        registers = self.registers
        self.read_slots = [None] * QUEUE_SLOTS
        self.write_slots = [None] * QUEUE_SLOTS
        self.read_window = []
        self.write_window = []
        self.read_arrivals.clear()
        self.write_arrivals.clear()
        self.decode_stage = None
        self.match_stage = None
        self.insert_stage = None
        self.registered_pick = None
        self.forward_queue.clear()
        self.return_list.clear()
        self.events = []
        self.ring = [False] * RING_CYCLES
        self.ready = [False] * QUEUE_SLOTS
        self.read_aged = [False] * 64
        self.write_aged = [False] * 32
        self.aged_write_waits = False
        self.turn = [False] * 64
        self.read_closed = [False] * 64
        self.write_closed = [False] * 32

        # the longest times, because a host reset leaves the registers at their defaults
        if self.flush_loads == "longest":
            busy, recovery = FLUSH_BUSY, FLUSH_RECOVERY
        else:
            busy = max(registers.busy_cycles(False), registers.busy_cycles(True))
            recovery = registers.busy_cycles(True) + registers.t_wtr
        self.busy_timer = [busy] * 64
        self.recovery_timer = [recovery - 1] * 64
        self.write_running = [False] * 64
        self.busy = [True] * 32
        self.recovered = [False] * 64
        self.die_full = [False] * 4

    # One core cycle

    def step(self):
        self.advance_reset()
        registers = self.registers
        if self.phase() in (0, 2):
            self.host_edge()

        # pick and line match both see the registers at the start of the cycle
        grant = self.choose()
        result = self.line_match()
        ready = [entry is not None and entry.queued and entry.complete
                 and entry.read_waits == 0 and not entry.write_wait
                 for entry in self.write_slots]
        recovery = self.recovery_timer
        turn = self.turn[:]

        # count the timers down and book the registered pick
        self.busy_timer = [max(timer - 1, 0) for timer in self.busy_timer]
        self.recovery_timer = [max(timer - 1, 0) for timer in self.recovery_timer]
        self.write_running = [running and timer != 0
                              for running, timer in zip(self.write_running, self.busy_timer)]
        if self.registered_pick is not None:
            self.book(self.registered_pick)
        next_insert = self.apply_match(result)

        self.precompute(grant, ready, recovery, turn)

        # the grant leaves its window, which refills from its arrival list
        if grant is not None:
            (self.write_window if grant.write else self.read_window).remove(grant)
            self.issue(grant)
        for window, arrivals in ((self.read_window, self.read_arrivals),
                                 (self.write_window, self.write_arrivals)):
            while arrivals and len(window) < registers.window_depth:
                window.append(arrivals.popleft())
                window[-1].window_time = self.cycle + 1
        if self.cycle % AGE_TICK == AGE_TICK - 1:
            for entry in self.read_window + self.write_window:
                entry.age += 1

        # insert the command matched last cycle
        if self.insert_stage is not None:
            entry = self.insert_stage
            window, arrivals = ((self.write_window, self.write_arrivals) if entry.write
                                else (self.read_window, self.read_arrivals))
            if arrivals or len(window) >= registers.window_depth:
                arrivals.append(entry)
            else:
                window.append(entry)
                entry.window_time = self.cycle + 1
        self.insert_stage = next_insert
        self.match_stage, self.decode_stage = self.decode_stage, None

        self.run_events()
        self.registered_pick = grant
        if self.reset_stage == "flush":
            self.flush()

        # the ring releases the clk_dfi cycle that ends now
        if self.phase() == 3:
            self.ring[self.dfi() % RING_CYCLES] = False
        self.write_level.append(self.queued_writes())
        self.cycle += 1

    def issue(self, entry):
        data_cycle = self.data_dfi(self.cycle, entry.write)
        assert data_cycle not in self.bus_used, "two commands share a data cycle"
        self.bus_used[data_cycle] = entry
        entry.slot_time = self.cycle + 5
        self.picks.append(entry)
        data_end = 4 * (data_cycle + 1) - self.cycle
        if entry.write:
            self.later(data_end + WRITE_FREE_DELAY, "write sent", entry)
        else:
            self.later(data_end, "read data", entry.slot)


class SustainedTraffic:
    """Two reads to one write, uniform over the 64 partitions, offered without pause."""

    def __init__(self, seed, lines=None):
        self.random = random.Random(seed)
        self.lines = lines

    def offering(self, cycle):
        return True

    def take(self):
        write = self.random.random() < 1 / 3
        if self.lines:
            return write, self.random.randrange(self.lines)
        return write, self.random.getrandbits(32)


class SingleRead:
    """One read, offered from a chosen core cycle on."""

    def __init__(self, start):
        self.start = start
        self.pending = True

    def offering(self, cycle):
        return self.pending and cycle >= self.start

    def take(self):
        self.pending = False
        return False, 0x40


class HotPair:
    """A write to partition 0 behind a read, then a read of tile pair 0 in every clk_h cycle."""

    def __init__(self):
        self.sent = 0

    def offering(self, cycle):
        return True

    def take(self):
        self.sent += 1
        if self.sent == 2:
            return True, 0x100
        # reads of partition 1 on fresh rows
        return False, (self.sent << 6) | 1


class OtherPairs:
    """Reads of tile pairs 1 to 31 in every clk_h cycle, with a write to partition 0 after the first 64."""

    def __init__(self):
        self.sent = 0

    def offering(self, cycle):
        return True

    def take(self):
        self.sent += 1
        if self.sent == 65:
            return True, 0x100
        # partitions 2 to 63 in turn, on fresh rows
        return False, (self.sent << 6) | (2 + self.sent % 62)


class CrowdedPartition:
    """Commands of one kind to partition 0 kept at a queued level, and a few of the other kind after the first fill."""

    def __init__(self, write, level, others):
        self.write = write
        self.level = level
        self.others = others
        self.scheduler = None
        self.sent = 0
        self.last = None

    def waiting(self):
        slots = self.scheduler.write_slots if self.write else self.scheduler.read_slots
        return sum(1 for entry in slots if entry is not None and entry.slot_time is None)

    def offering(self, cycle):
        return self.sent >= self.level and self.others > 0 or self.waiting() < self.level

    def take(self):
        if self.sent >= self.level and self.others > 0:
            self.others -= 1
            self.last = (1 << 20) + (self.others << 6)
            return not self.write, self.last
        self.sent += 1
        return self.write, self.sent << 6


class AfterReset:
    """A write to partition 0; once resumed, a write to partition 1 and a read of partition 0."""

    def __init__(self):
        self.queue = [(True, 0x100)]

    def offering(self, cycle):
        return bool(self.queue)

    def take(self):
        return self.queue.pop(0)

    def resume(self):
        self.queue = [(True, 0x201), (False, 0x300)]


def hot_pair(registers, cycles):
    """Core cycles until the write behind the read stream is picked, or None."""
    scheduler = Scheduler(registers, HotPair())
    while scheduler.cycle < cycles:
        scheduler.step()
        if any(entry.write for entry in scheduler.picks):
            return scheduler.cycle
    return None


def pair_clear(registers):
    return max(registers.t_read, registers.t_write, 4 * registers.read_latency) + registers.t_write + 16


def write_bound(registers):
    return ((registers.age_limit + 1) * AGE_TICK + registers.t_write + registers.t_wtr
            + 2 * (registers.t_read + 16) + pair_clear(registers))


def read_bound(registers):
    return ((registers.age_limit + 1) * AGE_TICK
            + 2 * (registers.t_write + registers.t_wtr + registers.t_read + 16) + pair_clear(registers))


def crowded_partition(registers, write_stream, others, cycles, turns="on", level=50):
    """Core cycles that the last of the other commands waits, from its window (and readiness), or None."""
    traffic = CrowdedPartition(write_stream, level, others)
    scheduler = Scheduler(registers, traffic, turns=turns)
    traffic.scheduler = scheduler
    single = None
    ready_at = None
    while scheduler.cycle < cycles:
        scheduler.step()
        if single is None and traffic.others == 0:
            slots = scheduler.read_slots if write_stream else scheduler.write_slots
            single = next((entry for entry in slots if entry is not None and entry.address == traffic.last), None)
        if single is None:
            continue
        if single.slot_time is not None:
            check_picks(scheduler.picks, registers)
            return single.slot_time - 5 - ready_at
        if ready_at is None and single.window_time is not None and single.window_time <= scheduler.cycle:
            if not single.write or single.complete and single.read_waits == 0 and not single.write_wait:
                ready_at = scheduler.cycle
    check_picks(scheduler.picks, registers)
    return None


def write_behind_other_pairs(registers, cycles, aged_write_first=True):
    """Core cycles from the write turning ready in its window to its pick, or None."""
    scheduler = Scheduler(registers, OtherPairs(), aged_write_first=aged_write_first)
    ready_at = None
    while scheduler.cycle < cycles:
        scheduler.step()
        write = next((entry for entry in scheduler.picks if entry.write), None)
        if write is not None:
            return write.slot_time - 5 - ready_at
        if ready_at is None:
            for entry in scheduler.write_window:
                if entry.complete and entry.read_waits == 0 and not entry.write_wait:
                    ready_at = scheduler.cycle
    return None


def write_then_reset(media, host, flush_loads):
    """A reset right after a write is picked, then commands to its tile pair.

    Returns the pick cycles of the write, the flush end and the later commands, and
    checks every pick against the media's programmed times.
    """
    traffic = AfterReset()
    scheduler = Scheduler(media, traffic, flush_loads=flush_loads)
    while not scheduler.picks:
        scheduler.step()
    written = scheduler.picks[0].slot_time - 5
    scheduler.reset(host)
    while scheduler.reset_stage is not None:
        scheduler.step()

    # software writes the registers again before it sends traffic
    scheduler.registers = media
    traffic.resume()
    while len(scheduler.picks) < 3 and scheduler.cycle < written + 5000:
        scheduler.step()
    check_picks(scheduler.picks, media)
    later = {("write" if entry.write else "read"): entry.slot_time - 5 for entry in scheduler.picks[1:]}
    return written, scheduler.flush_end, later


def check_picks(picks, registers):
    """Check the partition, bus and ordering rules over a run's picks; return the least distances."""
    last_pair = {}
    last_write = {}
    die_writes = {}
    data_cycles = set()
    least = {"after read": None, "after write": None, "recovery": None}

    def note(key, value):
        least[key] = value if least[key] is None else min(least[key], value)

    for entry in picks:
        cycle = entry.slot_time - 5
        if entry.pair in last_pair:
            previous, was_write = last_pair[entry.pair]
            distance = cycle - previous
            assert distance >= registers.busy_cycles(was_write), "tile pair busy rule broken"
            note("after write" if was_write else "after read", distance)
        last_pair[entry.pair] = (cycle, entry.write)
        if not entry.write and entry.partition in last_write:
            distance = cycle - last_write[entry.partition]
            assert distance >= registers.busy_cycles(True) + registers.t_wtr, "recovery rule broken"
            note("recovery", distance)
        if entry.write:
            last_write[entry.partition] = cycle
            running = [start for start in die_writes.get(entry.die, [])
                       if cycle - start < registers.busy_cycles(True)]
            assert len(running) < max(registers.die_write_limit, 1), "die write limit broken"
            die_writes[entry.die] = running + [cycle]
        data_cycle = Scheduler.slot_dfi(cycle) + (2 if entry.write else registers.read_latency)
        assert data_cycle not in data_cycles, "two lines on the bus in one cycle"
        data_cycles.add(data_cycle)

    # same-line commands reach the media in acceptance order
    by_line = {}
    for entry in picks:
        by_line.setdefault(entry.address, []).append(entry)
    for entries in by_line.values():
        for before, after in zip(entries, entries[1:]):
            if before.write or after.write:
                assert before.accepted < after.accepted, "same-line commands out of order"
    return least


def sustained(registers, warmup, measured, seed, lines=None):
    traffic = SustainedTraffic(seed, lines)
    scheduler = Scheduler(registers, traffic)
    full_at = None
    while True:
        scheduler.step()
        if full_at is None and not scheduler.cmd_ready and scheduler.cycle > 8:
            full_at = scheduler.dfi()
        if full_at is not None and scheduler.dfi() >= full_at + warmup + measured + registers.read_latency + 4:
            break
    least = check_picks(scheduler.picks, registers)
    first = full_at + warmup
    used = sum(1 for cycle in scheduler.bus_used if first <= cycle < first + measured)
    writes = sum(1 for cycle, entry in scheduler.bus_used.items()
                 if first <= cycle < first + measured and entry.write)
    levels = scheduler.write_level[4 * first:4 * (first + measured)]
    return {
        "window": registers.window_depth,
        "utilization": used / measured,
        "bandwidth": used / measured * LINE_BYTES * DFI_MHZ / 1000,
        "write_share": writes / max(used, 1),
        "write_level_mean": sum(levels) / len(levels),
        "write_level_max": max(levels),
        "full_at": full_at,
        "picks": len(scheduler.picks),
        "forwarded": scheduler.forwarded,
        "least": least,
    }


def idle_latency(registers):
    results = []
    for start in (100, 102):
        scheduler = Scheduler(registers, SingleRead(start))
        while not scheduler.picks:
            scheduler.step()
        entry = scheduler.picks[0]
        results.append((entry.accepted % 4, entry.slot_time - entry.accepted))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", default="16,32,48")
    parser.add_argument("--warmup", type=int, default=1000, help="clk_dfi cycles after the queues fill")
    parser.add_argument("--measured", type=int, default=8000, help="clk_dfi cycles measured")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flush-loads", choices=("longest", "registers"), default="longest",
                        help="timer loads at the flush (registers is a broken variant)")
    for name, value in vars(Registers()).items():
        if name != "window_depth":
            parser.add_argument("--" + name.replace("_", "-"), type=int, default=value)
    arguments = parser.parse_args()

    registers = Registers(**{name: getattr(arguments, name) for name in vars(Registers()) if name != "window_depth"})
    print("registers: " + ", ".join(f"{name.upper()}={value}" for name, value in vars(registers).items()
                                     if name != "window_depth"))

    for phase, latency in idle_latency(registers):
        print(f"idle read latency, accepted in core phase {phase}: {latency} core cycles")

    print(f"sustained workload, {arguments.measured} clk_dfi cycles measured "
          f"{arguments.warmup} after the queues fill, seed {arguments.seed}")
    print("window  bus use  GB/s   write share  queued writes (mean, max)")
    for window in (int(text) for text in arguments.windows.split(",")):
        result = sustained(replace(registers, window_depth=window), arguments.warmup, arguments.measured,
                           arguments.seed)
        print(f"{result['window']:6d}  {100 * result['utilization']:6.2f}%  {result['bandwidth']:5.2f}"
              f"  {100 * result['write_share']:10.1f}%  {result['write_level_mean']:6.1f}, {result['write_level_max']}")
        sys.stdout.flush()

    # rerun on a few lines, so that requests collide
    result = sustained(replace(registers, window_depth=32), 200, 2000, arguments.seed, lines=24)
    print(f"24-line traffic: rules and line order held over {result['picks']} picks, "
          f"{result['forwarded']} reads forwarded")
    least = result["least"]
    print(f"least pick distances: {least['after read']} after a read, {least['after write']} after a write, "
          f"{least['recovery']} from a write to a read of its partition")

    # a write held off by a stream of reads to its own tile pair
    for t_read, watermark in ((24, 0), (23, 0), (24, 40)):
        cycle = hot_pair(replace(registers, t_read=t_read, write_watermark=watermark), 40000)
        outcome = f"picked at core cycle {cycle}" if cycle else "not picked in 40000 core cycles"
        print(f"write behind reads of its tile pair, T_READ={t_read}, WRITE_WATERMARK={watermark}: {outcome}")

    # a write held off by reads to other tile pairs, below the watermark
    print(f"write behind reads of other tile pairs, bound {write_bound(registers)} core cycles")
    for label, rule in (("with", True), ("without", False)):
        wait = write_behind_other_pairs(registers, 40000, aged_write_first=rule)
        outcome = f"picked {wait} core cycles after it turned ready" if wait is not None \
            else "not picked in 40000 core cycles"
        print(f"  {label} write-first mode for a ready aged write: {outcome}")

    # commands against a crowd of the other kind to their partition, with a short AGE_LIMIT
    failed = False
    crowded = replace(registers, age_limit=8)
    cases = (
        ("one read of partition 0 behind 50 queued writes to it", True, 1, "read", read_bound(crowded),
         "after it entered its window"),
        ("two writes to partition 0 behind 50 queued reads of it", False, 2, "later write", write_bound(crowded),
         "after it turned ready in its window"),
    )
    for title, write_stream, others, subject, bound, since in cases:
        print(f"{title}, AGE_LIMIT={crowded.age_limit}, {subject} bound {bound} core cycles")
        # the broken rule that each case must show starving
        broken = ("earlier rule", "off") if write_stream else ("turn held by reads", "held")
        for label, turns, within in (("turns", "on", True), broken + (False,)):
            wait = crowded_partition(crowded, write_stream, others, 20000, turns=turns)
            outcome = f"picked {wait} core cycles {since}" if wait is not None else "not picked in 20000 core cycles"
            if within != (wait is not None and wait <= bound):
                outcome += ", FAILED, " + ("over the bound" if within else "the bound check would pass")
                failed = True
            print(f"  {label}: {subject} {outcome}")

    # a reset right after a write, with media times that the defaults fall short of
    media = replace(registers, t_write=200, t_wtr=40)
    loads = "the longest times" if arguments.flush_loads == "longest" else "the register values"
    print(f"reset after a write, media T_WRITE={media.t_write}, T_WTR={media.t_wtr}, flush loads {loads}")
    for label, host in (("core reset", False), ("host reset", True)):
        try:
            written, flush_end, later = write_then_reset(media, host, arguments.flush_loads)
        except AssertionError as error:
            print(f"  {label}: FAILED, {error}")
            failed = True
            continue
        print(f"  {label}: flush ends {flush_end - written} core cycles after the write, then "
              f"the write to its tile pair is picked {later['write'] - flush_end} and the read of its "
              f"partition {later['read'] - flush_end} core cycles after the flush")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
