#!/usr/bin/env python3
# Mothwort-EQ test case generator
import argparse
import filecmp
import math
import sys
import tempfile
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eq_model as em  # noqa: E402
from channel import Channel, Stream, random_channel  # noqa: E402
from eq_model import (ADDR_BEATS, ADDR_CTRL, ADDR_ID, ADDR_PACKETS, ADDR_PRE_X0,  # noqa: E402
                      ADDR_PRE_Y0, ADDR_STATUS, ADDR_STEP)

CASES = em.ROOT / "tests" / "cases"

WRITE, READ, READ_EITHER = 0x01, 0x02, 0x03
CORE_RESET, PORT_RESET, BOTH_RESET = 0x10, 0x11, 0x12
SCAN = 0x20
END = 0xFF
RESET_KINDS = (CORE_RESET, PORT_RESET, BOTH_RESET)
RESET_NAMES = {CORE_RESET: "core", PORT_RESET: "port", BOTH_RESET: "both"}

FLAG_TRAINING, FLAG_THROUGHPUT, FLAG_LATE_INPUTS = 1, 2, 4
SLOT = 512
PAYLOAD = 460
SPACING = 90

# Perform cycle of a register access for each timing assumption: (duration, delay) of a
# bench access, or None for the latest landing the cases may rely on.
TIMINGS = {"early": (60, 15), "mid": (90, 45), "late": None}
WRITE_LIMIT = 200
READ_LATEST = 100
RESET_RECOVERY = 25
POLICIES = ("before", "after", "dropped")

# Register timing of the bench at 1 ns, in core cycles from the start of cycle 0. reg_clk rises
# 0.35 ns into cycles 7, 17, 27 and so on.
REG_PERIOD = 10
REG_FIRST_EDGE = 7.35
RESET_DELAY = 0.25
MASTER_DELAY = 0.3
ACK_EDGES = 5
FALL_EDGES = 2
IDLE_EDGES = 4

# reg_clk cycles of an access, from the one before reg_req rises to the one after reg_ack falls
SWEEP_POSITIONS = tuple(range(-1, 9))

NEW_PRE_X = (0x9C3A51E6, 0x2B7D04F9, 0xE1468BC3, 0x5AF0273D)


def partner(words):
    """The orthogonal partner: both signs of every odd symbol inverted."""
    mask = 0
    for i in range(1, 16, 2):
        mask |= 3 << (2 * i)
    return tuple(w ^ mask for w in words)


NEW_PRE_Y = partner(NEW_PRE_X)


@dataclass
class Event:
    cycle: int
    kind: int
    addr: int = 0
    data: int = 0
    expect: int = 0
    alt: int = 0


@dataclass
class Case:
    name: str
    stream: Stream
    events: list = field(default_factory=list)
    flags: int = 0
    note: str = ""
    first_packet: object = None
    bench_timing: bool = False
    idle_reset: int = None
    prepare: object = None

    def write(self, cycle, addr, data):
        self.events.append(Event(cycle, WRITE, addr, data & 0xFFFFFFFF))

    def read(self, cycle, addr, either=False):
        self.events.append(Event(cycle, READ_EITHER if either else READ, addr))

    def reset(self, cycle, kind, ns=20):
        self.events.append(Event(cycle, kind, data=ns))

    def scan(self, cycle, ns):
        self.events.append(Event(cycle, SCAN, data=ns))


# scan mode windows

SCAN_MARGIN = 5


def scan_windows(events):
    return [(e.cycle, e.cycle + e.data) for e in events if e.kind == SCAN]


def in_scan(events, cycle, length):
    """Whether a reset lies inside a scan mode window; fail if it straddles an edge of one."""
    for begin, end in scan_windows(events):
        if begin + SCAN_MARGIN <= cycle and cycle + length + SCAN_MARGIN <= end:
            return True
        if cycle + length + SCAN_MARGIN > begin and cycle < end + SCAN_MARGIN:
            raise RuntimeError(f"reset at cycle {cycle} too close to the scan mode window {begin} to {end}")
    return False


def reset_cycles(events):
    """Cycles whose closing edge resets the core registers.

    A core reset in cycle n released L cycles later resets edges n+1 to n+L+2 through the
    synchronizer. In scan mode the pin acts directly, so only edges n+1 to n+L are reset.
    """
    cycles = set()
    for e in events:
        if e.kind in (CORE_RESET, BOTH_RESET):
            extra = 0 if in_scan(events, e.cycle, e.data) else 2
            cycles.update(range(e.cycle, e.cycle + e.data + extra))
    return cycles


# register timing of the bench

def edge_time(edge):
    return REG_PERIOD * edge + REG_FIRST_EDGE


def edge_after(time):
    return math.floor((time - REG_FIRST_EDGE) / REG_PERIOD) + 1


def perform_cycle(sample):
    """Core cycle in which the bank performs a request that the port sampled at edge `sample`."""
    return math.floor(edge_time(sample + 2)) + 2


@dataclass
class ResetTiming:
    cycle: int
    kind: int
    length: int

    @property
    def port(self):
        return self.kind != CORE_RESET

    @property
    def asserted(self):
        return self.cycle + RESET_DELAY

    @property
    def released(self):
        return self.asserted + self.length

    @property
    def first_clear(self):
        return edge_after(self.asserted)

    @property
    def first_take(self):
        return edge_after(self.released) + 2

    def low_at(self, edge):
        return self.first_clear <= edge < edge_after(self.released)


@dataclass
class AccessTiming:
    start: int
    sample: int = 0
    ack: int = None
    end: int = 0
    free: float = 0.0
    perform: list = field(default_factory=list)
    open: bool = False
    cut: bool = False


def bench_timeline(events):
    """reg_clk edges of every access and reset of a time-ordered event list, as the bench runs them.

    An access starts at the first edge after its cycle, once the previous one has ended, and
    raises reg_req just after that edge. The port samples it at the next edge, or two edges after
    the previous reg_ack fell, or at the third edge out of a reset. reg_ack rises five edges after
    the sample and falls two edges later. A reset clears the handshake from its first edge. After a
    core reset alone the master still holds reg_req, so the request is taken again. A port reset
    cuts the access, which then takes effect only if its request had already crossed.
    """
    resets = {index: ResetTiming(e.cycle, e.kind, e.data) for index, e in enumerate(events)
              if e.kind in RESET_KINDS}
    accesses = {}
    free = -math.inf
    idle_from = -math.inf
    for index, e in enumerate(events):
        if e.kind not in (WRITE, READ, READ_EITHER):
            continue
        start = edge_after(max(e.cycle, free))
        raised = edge_time(start) + MASTER_DELAY
        access = AccessTiming(start)
        sample = max(start + 1, idle_from)
        while True:
            # wait for a reset that holds the port
            held = next((r for r in resets.values() if r.first_clear <= sample < r.first_take), None)
            if held is not None:
                if held.port and held.asserted > raised:
                    access.cut = True
                    access.free = held.released
                    break
                sample = held.first_take
                continue

            # look for a reset that clears the handshake before reg_ack
            clearing = next((r for r in resets.values() if sample < r.first_clear <= sample + ACK_EDGES), None)
            if clearing is None:
                break
            if not clearing.port:
                sample = clearing.first_take
                continue
            access.cut = True
            access.free = clearing.released
            if clearing.first_clear > sample + 2:
                access.open = True
                access.perform = [min(perform_cycle(sample), clearing.cycle - 1)]
            break
        access.sample = sample

        if access.cut:
            access.end = edge_after(access.free) - 1
        else:
            access.ack = sample + ACK_EDGES
            fall = access.ack + FALL_EDGES
            early = [r.first_clear for r in resets.values() if access.ack < r.first_clear < fall]
            access.end = min(early, default=fall)
            access.free = edge_time(access.end) + MASTER_DELAY
            access.perform = [perform_cycle(sample)]
            if not early:
                idle_from = fall + 2
        free = access.free
        accesses[index] = access
    return accesses, resets


def bench_accesses(events, policy):
    """Writes and reads at the cycles of the bench timeline.

    A write that a port reset cuts after its request crossed lands only under the "before" policy.
    A read is sampled where it is performed, or where it starts if a port reset cuts it first,
    since the bench does not check a read that is never acknowledged.
    """
    accesses, _ = bench_timeline(events)
    writes = {}
    reads = {}
    for index, access in accesses.items():
        e = events[index]
        if e.kind == WRITE:
            if access.perform and (policy == "before" or not access.open):
                writes[access.perform[0]] = (e.addr, e.data)
            continue
        for cycle in access.perform or [math.floor(edge_time(access.start))]:
            reads.setdefault(cycle, []).append((index, e.addr))
    return writes, reads


def sweep_coverage(events):
    """Count resets by kind, access type and reg_clk cycle of an access that started from an idle port."""
    accesses, resets = bench_timeline(events)
    order = sorted(accesses)
    coverage = {}
    for reset_index, reset in resets.items():
        edge = reset.first_clear - 1
        for rank, index in enumerate(order):
            access = accesses[index]
            position = edge - access.start
            if position not in SWEEP_POSITIONS:
                continue
            previous = accesses[order[rank - 1]] if rank else None
            if previous is not None and access.start - previous.end < IDLE_EDGES:
                continue
            window = range(access.start - IDLE_EDGES + 1, access.start + 1)
            if any(other.low_at(k) for i, other in resets.items() if i != reset_index for k in window):
                continue
            access_type = "write" if events[index].kind == WRITE else "read"
            key = (reset.kind, access_type, position)
            coverage[key] = coverage.get(key, 0) + 1
    return coverage


def check_sweep(case):
    """Fail unless every reset kind lands in every reg_clk cycle of a write and of a read."""
    coverage = sweep_coverage(case.events)
    missing = [f"{RESET_NAMES[kind]} {access} {position}" for kind in RESET_KINDS for access in ("write", "read")
               for position in SWEEP_POSITIONS if not coverage.get((kind, access, position))]
    if missing:
        raise RuntimeError(f"{case.name}: {len(missing)} of {len(RESET_KINDS) * 2 * len(SWEEP_POSITIONS)} "
                           f"reset positions not covered: " + ", ".join(missing))

    # check for an access in the first cycle after each reset
    starts = {e.cycle for e in case.events if e.kind in (WRITE, READ, READ_EITHER)}
    alone = [e.cycle for e in case.events if e.kind in RESET_KINDS and e.cycle + e.data + 1 not in starts]
    if alone:
        raise RuntimeError(f"{case.name}: no access right after the resets at cycles "
                           + ", ".join(str(cycle) for cycle in alone))
    return coverage


def coverage_table(coverage):
    lines = ["kind  access " + "".join(f"{position:>4d}" for position in SWEEP_POSITIONS)]
    for kind in RESET_KINDS:
        for access in ("write", "read"):
            counts = "".join(f"{coverage.get((kind, access, position), 0):>4d}" for position in SWEEP_POSITIONS)
            lines.append(f"{RESET_NAMES[kind]:5s} {access:6s}{counts}")
    return lines


# register access timing

def schedule(events, timing, policy):
    """Core reset cycles, writes {cycle: (addr, data)} and reads {cycle: [(event index, addr)]}.

    A write that a reset cuts lands before the reset, after it, or not at all, as the policy
    says. A cut read is sampled at every cycle at which it may be performed, since reads change
    nothing, but never across a write that comes before or after it in the list. The "bench"
    timing follows the bench timeline instead.
    """
    resets = [(e.cycle, e.data, e.kind) for e in events if e.kind in RESET_KINDS]
    core_cycles = reset_cycles(events)
    if timing == "bench":
        writes, reads = bench_accesses(events, policy)
        return core_cycles, writes, reads

    def outside_resets(cycle):
        moved = True
        while moved:
            moved = False
            for n, length, _ in resets:
                if n <= cycle < n + length + RESET_RECOVERY:
                    cycle = n + length + RESET_RECOVERY
                    moved = True
        return cycle

    # list the cycles at which each access may be performed
    plan = []
    last_write = -1
    bench_start = -10**9
    for index, e in enumerate(events):
        if e.kind not in (WRITE, READ, READ_EITHER):
            continue
        is_write = e.kind == WRITE
        limit = WRITE_LIMIT if is_write else READ_LATEST
        if TIMINGS[timing] is None:
            nominal = e.cycle + limit - 5
        else:
            duration, delay = TIMINGS[timing]
            bench_start = max(e.cycle, bench_start + duration)
            nominal = bench_start + delay
        nominal = max(nominal, last_write + 1)

        cut = [r for r in resets if e.cycle <= r[0] <= e.cycle + limit]
        candidates = [nominal]
        if cut:
            n, length, _ = cut[0]
            before = n - 1 if n - 1 >= e.cycle + 20 and n - 1 > last_write else None
            after = max(nominal, n + length + RESET_RECOVERY)
            if not is_write:
                candidates = [c for c in (before, after) if c is not None]
            elif policy == "dropped":
                candidates = []
            elif policy == "before" and before is not None:
                candidates = [min(nominal, before)]
            else:
                candidates = [after]
        candidates = sorted({outside_resets(c) for c in candidates})
        if is_write and candidates:
            last_write = candidates[0]
        plan.append((index, e, candidates))

    # keep reads between the writes around them
    writes = {}
    reads = {}
    landings = [(position, c[0]) for position, (_, e, c) in enumerate(plan) if e.kind == WRITE and c]
    for position, (index, e, candidates) in enumerate(plan):
        if e.kind == WRITE:
            if candidates:
                writes[candidates[0]] = (e.addr, e.data)
            continue
        low = max([cycle + 1 for p, cycle in landings if p < position], default=0)
        high = min([cycle for p, cycle in landings if p > position], default=10**9)
        kept = [c for c in candidates if low <= c < high]
        if not kept and candidates:
            kept = [max(low, min(candidates[0], high - 1))]
        for cycle in kept:
            reads.setdefault(cycle, []).append((index, e.addr))
    return core_cycles, writes, reads


def check_queue(case):
    """A slow bench must still land every write within the limit the model relies on."""
    duration, delay = TIMINGS["mid"]
    start = -10**9
    for e in case.events:
        if e.kind not in (WRITE, READ, READ_EITHER):
            continue
        start = max(e.cycle, start + duration)
        if e.kind == WRITE and start + delay > e.cycle + WRITE_LIMIT:
            raise RuntimeError(f"{case.name}: write at cycle {e.cycle} waits too long behind earlier accesses")


def variants(case):
    if case.bench_timing:
        return [("bench", policy) for policy in POLICIES]
    if not any(e.kind in (WRITE, READ, READ_EITHER) for e in case.events):
        return [("mid", "after")]
    resets = [e.cycle for e in case.events if e.kind in RESET_KINDS]
    cut = any(e.kind == WRITE and any(e.cycle <= n <= e.cycle + WRITE_LIMIT for n in resets)
              for e in case.events)
    policies = POLICIES if cut else ("after",)
    return [(timing, policy) for timing in TIMINGS for policy in policies]


# simulation of a top-level case

@dataclass
class Result:
    soft: np.ndarray
    soft_valid: np.ndarray
    soft_start: np.ndarray


def run_case(case, taps, probe=None):
    case.events.sort(key=lambda e: e.cycle)
    if case.prepare is not None:
        case.prepare(case, taps)
    check_queue(case)
    stream = case.stream
    reads = {}
    reference = None
    for timing, policy in variants(case):
        core_cycles, writes, read_cycles = schedule(case.events, timing, policy)
        soft, valid, start, values = em.simulate(taps, stream.start, stream.valid, stream.beats, core_cycles,
                                                 writes, read_cycles, probe=probe if reference is None else None)
        if reference is None:
            reference = Result(soft, valid, start)
        else:
            for name, want, got in (("soft_valid", reference.soft_valid, valid),
                                    ("soft_start", reference.soft_start, start),
                                    ("soft_data", reference.soft, soft)):
                if not np.array_equal(want, got):
                    first = int(np.argwhere(want != got)[0][0])
                    raise RuntimeError(f"{case.name}: {name} depends on register timing ({timing}, {policy}) "
                                       f"from cycle {first}")
        for index, seen in values.items():
            reads.setdefault(index, [])
            for value in seen:
                if value not in reads[index]:
                    reads[index].append(value)

    # collect expected read data
    for index, e in enumerate(case.events):
        if e.kind not in (READ, READ_EITHER):
            continue
        seen = reads.get(index, [])
        if not seen:
            raise RuntimeError(f"{case.name}: read at cycle {e.cycle} is never performed")
        if len(seen) > 2 or (e.kind == READ and len(seen) > 1):
            raise RuntimeError(f"{case.name}: read of 0x{e.addr:02x} at cycle {e.cycle} can return "
                               + ", ".join(f"0x{v:08x}" for v in seen))
        if case.bench_timing and e.kind == READ_EITHER and len(seen) == 1:
            raise RuntimeError(f"{case.name}: read of 0x{e.addr:02x} at cycle {e.cycle} has a single outcome "
                               f"0x{seen[0]:08x}, so it must be a plain read")
        e.expect = seen[0]
        e.alt = seen[-1]
    return reference


# file formats

def stim_lines(stream):
    fields = (stream.beats[:, :, :, 0] & 63) | ((stream.beats[:, :, :, 1] & 63) << 6)
    fields = fields.reshape(len(fields), 64).astype(np.uint32)
    pairs = fields[:, 0::2] | (fields[:, 1::2] << 12)
    data = np.stack([pairs & 255, (pairs >> 8) & 255, (pairs >> 16) & 255], axis=2).astype(np.uint8)
    data = data.reshape(len(fields), 96)[:, ::-1]
    top = stream.start * 2 + stream.valid
    return "".join(f"{t:x}{row.tobytes().hex()}\n" for t, row in zip(top, data))


def expect_lines(result):
    data = (result.soft & 255).astype(np.uint8).reshape(len(result.soft), 64)[:, ::-1]
    top = result.soft_start * 2 + result.soft_valid
    return "".join(f"{t:x}{row.tobytes().hex()}\n" for t, row in zip(top, data))


def event_lines(case, cycles):
    lines = []
    for e in sorted(case.events, key=lambda e: e.cycle):
        lines.append(f"{0:06x}{e.cycle:08x}{e.kind:02x}{e.addr:02x}{e.data:08x}{e.expect:08x}{e.alt:08x}\n")
    lines.append(f"{0:06x}{cycles:08x}{END:02x}{0:02x}{0:08x}{0:08x}{0:08x}\n")
    return "".join(lines)


def write_case(folder, case, result):
    folder.mkdir(parents=True, exist_ok=True)
    cycles = case.stream.cycles
    (folder / "stim.hex").write_text(stim_lines(case.stream))
    (folder / "expect.hex").write_text(expect_lines(result))
    (folder / "events.hex").write_text(event_lines(case, cycles))
    (folder / "info.hex").write_text(f"{cycles:08x}{case.flags:08x}\n")


# figures read from the outputs, as the bench reads them

def symbols_per_cycle(soft_valid, soft_start):
    """Lowest ratio of output symbols to cycles over payloads, from soft_start to the last beat."""
    best = None
    starts = list(np.flatnonzero(soft_start)) + [len(soft_valid)]
    for first, following in zip(starts[:-1], starts[1:]):
        beats = np.flatnonzero(soft_valid[first:following])
        span = int(beats[-1]) + 1
        ratio = 16 * len(beats) / span
        best = ratio if best is None else min(best, ratio)
    return best


def symbol_errors(stream, result):
    """Decision errors and symbols of every payload beat that reached the outputs."""
    errors = symbols = 0
    for packet in stream.packets:
        for index, line in enumerate(packet.payload_cycles):
            out = line + 6
            if out >= len(result.soft_valid) or not result.soft_valid[out]:
                continue
            soft = result.soft[out]
            decision = np.where(soft >= 0, 1, -1) * np.where(np.abs(soft) >= 32, 3, 1)
            sent = packet.symbols[:, 16 * index:16 * index + 16]
            sent = np.stack([sent[0].real, sent[0].imag, sent[1].real, sent[1].imag], axis=1)
            errors += int(np.sum(decision != sent))
            symbols += decision.size
    return errors, symbols


def training_cycles(stream, packet, result):
    last = packet.preamble_cycles[-1]
    for line in packet.payload_cycles:
        if np.any(result.soft[line + 6] != 0):
            return line - last + 3
    return None


# top-level runs

def workload(rng):
    stream = Stream(20 + 8 * SLOT + 30, rng)
    for slot in range(8):
        stream.packet(20 + SLOT * slot, random_channel(rng), PAYLOAD)
    return Case("workload", stream, flags=FLAG_THROUGHPUT,
                note="full load, eight 512-beat slots, a new channel in each")


def partial(rng):
    stream = Stream(20 + 8 * SLOT + 30, rng)
    for slot in (0, 4):
        stream.packet(20 + SLOT * slot, random_channel(rng), PAYLOAD)
    case = Case("partial", stream, note="one slot in four busy")
    quiet = 20 + 5 * SLOT + 100
    for step, addr in enumerate((ADDR_PACKETS, ADDR_BEATS, ADDR_STATUS, ADDR_ID)):
        case.read(quiet + SPACING * step, addr)
    return case


def idle(rng):
    stream = Stream(2000, rng)
    for cycle in (300, 301, 302, 700):
        stream.put(cycle, valid=1)
    stream.put(900, valid=0, start=1)
    stream.put(1000, valid=1)
    case = Case("idle", stream, note="noise with rx_valid low, stray beats, a start without rx_valid")
    for cycle, addr in ((100, ADDR_ID), (400, ADDR_STATUS), (1100, ADDR_PACKETS), (1300, ADDR_BEATS),
                        (1500, ADDR_STATUS), (1700, ADDR_ID)):
        case.read(cycle, addr)
    return case


def training(rng):
    stream = Stream(1100, rng)
    first = stream.packet(10, Channel(noise=0.4, isi=False), 300, gap=0)
    second = stream.packet(stream.end(first) + 8,
                           Channel(gain=0.75, rotation=0.45, phase=1.1, noise=0.4), 300)
    stream.packet(stream.end(second) + 8,
                  Channel(crosstalk=complex(0.22, 0.1), gain=0.9, phase=-0.7, noise=0.4), 300)
    return Case("training", stream, flags=FLAG_TRAINING, first_packet=first,
                note="unit channel with no gap after reset, then scaled, rotated and crosstalk channels")


def regport(rng):
    stream = Stream(9000, rng)
    case = Case("regport", stream, flags=FLAG_LATE_INPUTS,
                note="reset values, write and read back, W1C, read-only fields, commit, STEP and LMS_EN")
    t = 20

    def read(addr, either=False):
        nonlocal t
        case.read(t, addr, either)
        t += SPACING

    def write(addr, data):
        nonlocal t
        case.write(t, addr, data)
        t += SPACING

    # read reset values, volatile ones before any traffic
    for addr in (ADDR_STATUS, ADDR_PACKETS, ADDR_BEATS, ADDR_CTRL, ADDR_STEP):
        read(addr)
    first = stream.packet(t, random_channel(rng, payload=200), 200)
    for addr in [ADDR_ID] + list(range(ADDR_PRE_X0, ADDR_PRE_X0 + 8)) + [0x0E, 0xFF]:
        read(addr)
    second = stream.packet(stream.end(first) + 30, random_channel(rng, payload=200), 200)

    # turn LMS off for one packet, and test read-only fields meanwhile
    t = max(t, stream.end(second) + 10)
    write(ADDR_CTRL, 0)
    read(ADDR_CTRL)
    third = stream.packet(t + 120, random_channel(rng, payload=200), 200)
    for addr, data in ((ADDR_ID, 0), (0x0E, 0xFFFFFFFF), (0xFF, 0xFFFFFFFF)):
        write(addr, data)
        read(addr)
    t = max(t, stream.end(third) + 10)
    for addr, data in ((ADDR_STATUS, 0xFFFFFFFE), (ADDR_PACKETS, 0x55AA55AA), (ADDR_BEATS, 0x12345678)):
        write(addr, data)
        read(addr)
    write(ADDR_CTRL, 0xFFFFFEFF)
    read(ADDR_CTRL)

    # change STEP, which acts from the next start
    write(ADDR_STEP, 0xFFFFFFF7)
    read(ADDR_STEP)
    fourth = stream.packet(t + 120, random_channel(rng, payload=200), 200)
    t = max(t, fourth.payload_cycles[50])
    write(ADDR_STEP, 8)
    read(ADDR_STEP)

    # write and read back a new preamble under traffic, then commit it
    fifth = stream.packet(max(t + 120, stream.end(fourth) + 20), random_channel(rng, payload=300), 300)
    t = max(t, fifth.payload_cycles[0])
    for offset, word in enumerate(NEW_PRE_X + NEW_PRE_Y):
        write(ADDR_PRE_X0 + offset, word)
        read(ADDR_PRE_X0 + offset)
    sixth = stream.packet(stream.end(fifth) + 20, random_channel(rng, payload=300), 300)
    t = max(t, sixth.payload_cycles[0] + 10)
    write(ADDR_CTRL, 0x101)
    read(ADDR_STATUS)
    seventh = stream.packet(max(t + 120, stream.end(sixth) + 20), random_channel(rng, payload=200), 200,
                            words=(NEW_PRE_X, NEW_PRE_Y))
    t = max(t, seventh.payload_cycles[0] + 10)
    read(ADDR_STATUS)

    # set SINGULAR and clear it
    eighth = stream.packet(max(t + 120, stream.end(seventh) + 20), Channel(noise=0.4), 60,
                           words=(NEW_PRE_X, NEW_PRE_Y), preamble="zero")
    t = max(t, stream.end(eighth) + 10)
    read(ADDR_STATUS)
    write(ADDR_STATUS, 0)
    read(ADDR_STATUS)
    write(ADDR_STATUS, 1)
    read(ADDR_STATUS)
    read(ADDR_PACKETS)
    read(ADDR_BEATS)
    stream.trim(t + 150)
    return case


def reset_core(rng):
    stream = Stream(4200, rng)
    case = Case("reset_core", stream, note="core reset alone in payload, preamble, training, an access, "
                                           "with held outputs, and in scan mode")

    # reset in mid-payload, mid-preamble and during training
    stream.packet(20, random_channel(rng, payload=300), 300)
    case.reset(200, CORE_RESET)
    second = stream.packet(450, random_channel(rng, payload=100), 100)
    case.reset(second.preamble_cycles[1] + 1, CORE_RESET)
    third = stream.packet(700, random_channel(rng, payload=100), 100)
    case.reset(third.preamble_cycles[-1] + 15, CORE_RESET)

    # cut a write and a read
    case.write(1000, ADDR_PRE_X0, 0x12345678)
    case.reset(1025, CORE_RESET)
    case.read(1120, ADDR_PRE_X0, either=True)
    case.reset(1160, CORE_RESET)
    case.write(1300, ADDR_STEP, 9)
    case.read(1500, ADDR_STEP, either=True)
    case.reset(1530, CORE_RESET)

    # access as the reset ends, then resume traffic
    case.read(1551, ADDR_STATUS)
    case.write(1740, ADDR_STEP, 7)
    case.read(1830, ADDR_STEP)
    fourth = stream.packet(2000, random_channel(rng, payload=300), 300)
    fifth = stream.packet(stream.end(fourth) + 8, random_channel(rng, payload=300), 300)

    # Reset with no beat in flight while every tile holds a soft output, error signs and
    # coefficients, then send payload that reaches the tiles before any broadcast.
    idle_reset = stream.end(fifth) + 12
    case.reset(idle_reset, CORE_RESET)
    case.idle_reset = idle_reset
    case.prepare = lambda case, taps: end_on_full_beat(case, fifth, taps)
    early = stream.packet(idle_reset + 22, random_channel(rng, payload=120), 120, gap=0)
    case.read(stream.end(early) + 10, ADDR_PACKETS)

    # Reset in scan mode, where the pin acts at once. The first start comes one line before
    # the first line taken and is dropped with its packet, the second is on that line.
    window = stream.end(early) + 120
    case.scan(window, 400)
    case.reset(window + 20, CORE_RESET)
    stream.packet(window + 20 + 20 - 1, random_channel(rng, payload=20), 20, gap=0)
    case.reset(window + 120, CORE_RESET)
    taken = stream.packet(window + 120 + 20, random_channel(rng, payload=150), 150, gap=10)
    case.read(taken.payload_cycles[0], ADDR_PACKETS)
    case.read(taken.payload_cycles[0] + SPACING, ADDR_STEP)
    case.read(window + 500, ADDR_BEATS)
    stream.trim(window + 700)
    return case


def end_on_full_beat(case, packet, taps):
    """Cut a payload after its last beat whose soft output and error signs are nonzero in every tile."""
    stream = case.stream
    core_cycles, writes, reads = schedule(case.events, "mid", "after")
    soft_full = {}
    full = []

    # A beat at the pins in cycle n shows its soft output in cycle n+6 and its error signs in
    # cycle n+7, and the probe after cycle n sees the registers of cycle n+1.
    def probe(cycle, core):
        tiles = core.q["tiles"]
        if tiles["sv"] and cycle - 5 in packet.payload_cycles:
            soft_full[cycle - 5] = bool(np.all(np.any(tiles["soft"] != 0, axis=1)))
        if soft_full.get(cycle - 6) and np.all(np.any(tiles["err"] != 0, axis=1)):
            full.append(cycle - 6)

    limit = stream.end(packet) + 8
    em.simulate(taps, stream.start[:limit], stream.valid[:limit], stream.beats[:limit], core_cycles,
                writes, reads, probe=probe)
    last = max(full)
    for line in packet.payload_cycles:
        if line > last:
            stream.valid[line] = 0
    packet.payload_cycles = [line for line in packet.payload_cycles if line <= last]


def reset_reg(rng):
    stream = Stream(1950, rng)
    case = Case("reset_reg", stream, note="register-port reset alone during traffic and accesses")
    case.write(20, ADDR_STEP, 7)
    stream.packet(300, random_channel(rng, payload=400), 400)
    case.reset(500, PORT_RESET)
    case.read(521, ADDR_STEP)
    case.read(611, ADDR_CTRL)
    case.write(800, ADDR_PRE_Y0 + 1, 0xCAFEF00D)
    case.reset(830, PORT_RESET)
    case.read(950, ADDR_PRE_Y0 + 1, either=True)
    second = stream.packet(1000, random_channel(rng, payload=400), 400)
    case.read(1100, ADDR_STEP, either=True)
    case.reset(1125, PORT_RESET)
    case.read(1146, ADDR_PRE_X0)
    case.read(stream.end(second) + 20, ADDR_PACKETS)
    case.read(stream.end(second) + 110, ADDR_BEATS)
    case.read(stream.end(second) + 200, ADDR_STEP)
    return case


def reset_both(rng):
    stream = Stream(1400, rng)
    case = Case("reset_both", stream, note="both resets together in mid-traffic")
    case.write(20, ADDR_STEP, 10)
    stream.packet(300, random_channel(rng, payload=400), 400)
    case.reset(520, BOTH_RESET)
    case.read(541, ADDR_STEP)
    case.read(631, ADDR_STATUS)
    case.read(721, ADDR_PACKETS)
    stream.packet(930, random_channel(rng, payload=300), 300)
    return case


# designed Jones matrices

PART_LIMIT = 1800
SWEEP_PAYLOAD = 2
SWEEP_LEVEL = 8
LENGTHS = range(7, 31)
SHIFTS = range(0, 11)


def split_sum(total, count):
    """count terms (re, im), each with re and im of equal parity, that add up to total."""
    parity = total[0] & 1
    terms = np.zeros((count, 2), dtype=np.int64)
    for c in range(2):
        base, extra = divmod((total[c] - parity) // 2, count)
        terms[:, c] = 2 * (base + (np.arange(count) < extra))
    terms[0] += parity
    return terms


def realizable(part):
    return (part[0] - part[1]) % 2 == 0 and abs(part[0]) + abs(part[1]) <= PART_LIMIT


def jones_parts(a, b, d):
    """Sums (Ex, Ox, Ey, Oy) over even and odd symbols that give J = (a, b, 0, d), or None.

    The Y preamble is the X preamble with every odd symbol negated, so a = Ex + Ox,
    b = Ex - Ox, c = Ey + Oy and d = Ey - Oy.
    """
    halves = [(a[0] + b[0], a[1] + b[1]), (a[0] - b[0], a[1] - b[1]), d, (-d[0], -d[1])]
    if any(v % 2 for half in halves for v in half):
        return None
    parts = [(half[0] // 2, half[1] // 2) for half in halves]
    return parts if all(realizable(part) for part in parts) else None


def designed_preamble(rng, parts, words=(em.RESET_PRE_X, em.RESET_PRE_Y)):
    """Four preamble beats whose correlation gives the sums of jones_parts."""
    px, py = em.preamble_symbols(words[0]), em.preamble_symbols(words[1])
    sign = np.where(np.arange(64) % 2, -1, 1)[:, None]
    if not np.array_equal(py, px * sign):
        raise ValueError("the preambles are not a pair with negated odd symbols")
    beats = rng.integers(-SWEEP_LEVEL, SWEEP_LEVEL + 1, size=(4, 2, em.SAMPLES, 2))
    for pol in range(2):
        # r = t p / 2 gives r conj(p) = t for the term t of each symbol
        terms = np.zeros((64, 2), dtype=np.int64)
        terms[0::2] = split_sum(parts[2 * pol], 32)
        terms[1::2] = split_sum(parts[2 * pol + 1], 32)
        u, v = terms[:, 0], terms[:, 1]
        sample = np.stack([(u * px[:, 0] - v * px[:, 1]) // 2, (u * px[:, 1] + v * px[:, 0]) // 2], axis=1)
        for n in range(64):
            beats[n // 16, pol, 2 * (n % 16)] = sample[n]
    if beats.min() < -32 or beats.max() > 31:
        raise ValueError("a designed preamble sample is out of range")
    return beats


def correlate(beats, words=(em.RESET_PRE_X, em.RESET_PRE_Y)):
    symbols = (em.preamble_symbols(words[0]), em.preamble_symbols(words[1]))
    total = sum(em.Correlator.terms(beats[w], w, symbols) for w in range(4))
    return tuple(tuple(int(v) for v in element) for element in total)


def bit_length(values):
    values = np.asarray(values, dtype=np.int64)
    length = np.zeros_like(values)
    for bit in range(62):
        length = np.where(values >> bit > 0, bit + 1, length)
    return length


def normalized(a, d):
    """Steps 1 to 4 of the inverter for J = (a, b, 0, d), one row per matrix."""
    det_re = a[:, 0] * d[:, 0] - a[:, 1] * d[:, 1]
    det_im = a[:, 0] * d[:, 1] + a[:, 1] * d[:, 0]
    magnitude = np.where(det_re >= 0, det_re, -det_re - 1) | np.where(det_im >= 0, det_im, -det_im - 1)
    s = np.maximum(0, bit_length(magnitude) - 14)
    dn_re, dn_im = det_re >> s, det_im >> s
    big_d = dn_re ** 2 + dn_im ** 2
    k = bit_length(big_d)
    m = np.where(k >= 15, big_d >> np.maximum(k - 15, 0), big_d << np.maximum(15 - k, 0))
    return dict(dn_re=dn_re, dn_im=dn_im, s=s, k=k, m=m, index=(m >> 8) & 63)


def quotient(dn_re, dn_im, m, x0):
    """Steps 6 and 7: q for a given seed."""
    e = ((1 << 30) - m * x0) >> 15
    x1 = np.minimum((x0 * e) >> 14, 32767)
    return (dn_re * x1) >> 15, (-dn_im * x1) >> 15


def trained_codes(adjugate, q, shift):
    """Coefficient codes of A * q scaled by 2^shift, one row per adjugate element."""
    codes = []
    for re, im in adjugate:
        for value in (re * q[0] - im * q[1], re * q[1] + im * q[0]):
            value = np.asarray(value, dtype=np.int64)
            value = value << shift if shift >= 0 else em.rhaz_array(value, -shift)
            codes.append(em.coefficient(np.clip(value, -32767, 32767)))
    return np.stack(codes)


def random_pairs(rng, count, a_limit, d_limit):
    """Random a and d with re = im mod 2, d even, for J = (a, b, 0, d)."""
    a = rng.integers(-a_limit, a_limit + 1, size=(count, 2))
    a[:, 1] += (a[:, 0] - a[:, 1]) % 2
    half = rng.integers(-d_limit // 2, d_limit // 2 + 1, size=(count, 2))
    half[:, 1] += (half[:, 0] - half[:, 1]) % 2
    return a, 2 * half


def seed_sweep(rng):
    """J for every entry of the seed table, chosen so that a seed wrong in any one bit
    changes the trained coefficients.

    For each entry, matrices whose q moves when one bit of x0 flips are picked until every bit
    is covered. Then b, which leaves det alone since c = 0, is chosen so that W12 turns
    every such q into a different coefficient.
    """
    count = 200000
    a, d = random_pairs(rng, count, 1200, 1800)
    steps = normalized(a, d)
    x0 = np.array(em.TABLE, dtype=np.int64)[steps["index"]]
    base = quotient(steps["dn_re"], steps["dn_im"], steps["m"], x0)
    moved = np.zeros(count, dtype=np.int64)
    for bit in range(15):
        q = quotient(steps["dn_re"], steps["dn_im"], steps["m"], x0 ^ (1 << bit))
        moved |= ((q[0] != base[0]) | (q[1] != base[1])).astype(np.int64) << bit
    moved[steps["k"] == 0] = 0

    chosen = []
    trials = rng.integers(-1200, 1201, size=(4000, 2))
    for index in range(64):
        rows = list(np.flatnonzero(steps["index"] == index))
        wanted = (1 << 15) - 1
        while wanted and rows:
            gains = [bin(int(moved[row]) & wanted).count("1") for row in rows]
            best = int(np.argmax(gains))
            if gains[best] == 0:
                break
            row = rows.pop(best)
            found = tune_b(a[row], d[row], {key: int(value[row]) for key, value in steps.items()},
                           int(moved[row]) & wanted, trials)
            if found is not None:
                chosen.append(found)
                wanted &= ~int(moved[row])
        if wanted:
            raise RuntimeError(f"seed entry {index}: no matrix shows an error in bits {wanted:015b}")
    return chosen


def tune_b(a, d, step, bits, trials):
    """The first b of the trials that makes every seed error of the bits show, or None."""
    a, d = (int(a[0]), int(a[1])), (int(d[0]), int(d[1]))
    b = trials.copy()
    b[:, 0] += (b[:, 0] - a[0]) % 2
    b[:, 1] += (b[:, 1] - a[1]) % 2
    shift = 25 - step["k"] - step["s"]
    ones = np.ones(len(b), dtype=np.int64)
    adjugate = [(d[0] * ones, d[1] * ones), (-b[:, 0], -b[:, 1]), (a[0] * ones, a[1] * ones)]

    def codes(x0):
        q = quotient(step["dn_re"], step["dn_im"], step["m"], x0)
        return trained_codes(adjugate, q, shift).reshape(6, -1)

    seed = em.TABLE[step["index"]]
    reference = codes(seed)
    good = np.ones(len(b), dtype=bool)
    for bit in range(15):
        if bits >> bit & 1:
            good &= np.any(codes(seed ^ (1 << bit)) != reference, axis=0)
    for row in np.flatnonzero(good):
        candidate = (int(b[row, 0]), int(b[row, 1]))
        if jones_parts(a, candidate, d) is not None:
            return a, candidate, (0, 0), d
    return None


def pinned(jones):
    """Whether every component of W that comes from a nonzero adjugate element is on a rail."""
    w, singular = em.invert(*jones)
    adjugate = (jones[3], jones[1], jones[2], jones[0])
    return singular or all(abs(v) == 32767 for element, source in zip(w, adjugate) if source != (0, 0)
                           for v in element)


def length_sweep(rng):
    """J for every bit length k of D in LENGTHS and every shift s in SHIFTS, with W not pinned.

    A small det saturates most of W, so b is set perpendicular to q where it fits: the real
    part of W12 is then exactly zero, and any error in q moves it.
    """
    count = 60000
    scale = np.exp(rng.uniform(0, np.log(1800), size=(count, 2)))
    angle = rng.uniform(0, 2 * np.pi, size=(count, 2))
    a = np.rint(np.stack([scale[:, 0] * np.cos(angle[:, 0]), scale[:, 0] * np.sin(angle[:, 0])], axis=1))
    a = a.astype(np.int64)
    a[:, 1] += (a[:, 0] - a[:, 1]) % 2
    half = np.rint(np.stack([scale[:, 1] * np.cos(angle[:, 1]), scale[:, 1] * np.sin(angle[:, 1])], axis=1) / 2)
    half = half.astype(np.int64)
    half[:, 1] += (half[:, 0] - half[:, 1]) % 2
    d = 2 * half

    # Add near-real a and d up to the limit of the preamble sums, for the largest s, and
    # det = -16384(1 + j), the only det that gives k = 30.
    large = rng.integers(750, 1791, size=(2000, 4)) * rng.choice([-2, 2], size=(2000, 4))
    large[:, 1::2] = rng.integers(-10, 11, size=(2000, 2)) * 2
    a = np.concatenate([a, large[:, :2], [[64, 64]]])
    d = np.concatenate([d, large[:, 2:], [[-256, 0]]])
    steps = normalized(a, d)

    # Prefer an m well above 2^14, where the seed is not exact.
    usable = (steps["k"] > 0) & (steps["dn_re"] != 0) & (steps["dn_im"] != 0)
    order = np.argsort(steps["index"] < 16, kind="stable")

    chosen = []
    for key, values in (("k", LENGTHS), ("s", SHIFTS)):
        for value in values:
            jones = None
            for row in order[(usable & (steps[key] == value))[order]][:200]:
                jones = unpinned(rng, (int(a[row, 0]), int(a[row, 1])), (int(d[row, 0]), int(d[row, 1])),
                                 {name: int(v[row]) for name, v in steps.items()})
                if jones is not None:
                    break
            if jones is None:
                raise RuntimeError(f"no designed J with {key} = {value}")
            chosen.append(jones)
    return chosen


def unpinned(rng, a, d, step):
    """J = (a, b, 0, d) with W not pinned, b perpendicular to q if possible, else random."""
    q = quotient(step["dn_re"], step["dn_im"], step["m"], em.TABLE[step["index"]])
    q = (int(q[0]), int(q[1]))
    unit = math.gcd(*q) or 1
    candidates = [(t * q[1] // unit, t * q[0] // unit) for t in (1, 2, 3, 4, -1, -2)]
    candidates += [tuple(int(v) for v in rng.integers(-limit, limit + 1, size=2))
                   for limit in (40, 300, 1200) for _ in range(10)]
    for b in candidates:
        jones = (a, b, (0, 0), d)
        if jones_parts(a, b, d) is not None and not pinned(jones):
            return jones
    return None


def sweep_packets(rng, stream, begin, matrices):
    """One packet for each J, with two payload beats just after training."""
    line = begin
    for jones in matrices:
        beats = designed_preamble(rng, jones_parts(jones[0], jones[1], jones[3]))
        if correlate(beats) != jones:
            raise RuntimeError(f"designed preamble gives {correlate(beats)}, not {jones}")
        for index in range(4):
            stream.put(line + index, beats[index], 1, int(index == 0))
        line += 3 + em.TRAIN_LOAD_CYCLE - 1
        for _ in range(SWEEP_PAYLOAD):
            stream.put(line, rng.integers(-SWEEP_LEVEL, SWEEP_LEVEL + 1, size=(2, em.SAMPLES, 2)), 1, 0)
            line += 1
    return line


def singular(rng):
    stream = Stream(1900, rng)
    case = Case("singular", stream, note="J = 0, rank-one and near-singular J, then designed J over every "
                                         "seed entry and bit, every bit length of D and shift s")
    stream.packet(20, Channel(noise=0.4), 200, preamble="zero")
    case.read(300, ADDR_STATUS)
    stream.packet(500, Channel(noise=0.4), 200, preamble="same")
    case.read(800, ADDR_STATUS)
    case.write(900, ADDR_STATUS, 0xFFFFFFFE)
    case.read(1000, ADDR_STATUS)
    case.write(1100, ADDR_STATUS, 1)
    case.read(1200, ADDR_STATUS)
    stream.packet(1400, Channel(matrix=[[1.0, 0.9], [0.92, 1.0]], noise=0.4), 200)
    case.read(1720, ADDR_STATUS)

    # sweep the inverter with designed matrices
    matrices = length_sweep(rng) + seed_sweep(rng)
    begin = 1900
    sweep = Stream(begin + len(matrices) * (3 + em.TRAIN_LOAD_CYCLE - 1 + SWEEP_PAYLOAD) + 400, rng)
    for name in ("start", "valid", "beats"):
        getattr(sweep, name)[:begin] = getattr(stream, name)
    sweep.packets = stream.packets
    end = sweep_packets(rng, sweep, begin, matrices)
    case.stream = sweep
    case.read(end + 10, ADDR_STATUS)
    case.read(end + 10 + SPACING, ADDR_PACKETS)
    sweep.trim(end + 10 + 2 * SPACING + 100)
    return case


FINE_STEPS = range(9, 16)
FINE_PAYLOAD = 1000
FINE_MINIMUM = 4000


def fine_packets(rng, case, begin):
    """One packet for each mu from 9 to 15, from line `begin` on; returns the first free line."""
    stream = case.stream
    case.write(begin - 220, ADDR_STEP, FINE_STEPS[0])
    for mu in FINE_STEPS:
        packet = stream.packet(begin, random_channel(rng, payload=FINE_PAYLOAD), FINE_PAYLOAD)

        # End the payload in zero beats, whose steps are 0 at every step size. A step
        # magnitude or sign held over from them is then wrong for most steps of the next
        # packet, which runs above mu = 8.
        for line in packet.payload_cycles[-2:]:
            stream.beats[line] = 0

        # set the step size of the next packet
        if mu != FINE_STEPS[-1]:
            case.write(packet.payload_cycles[0] + 10, ADDR_STEP, mu + 1)
        begin = stream.end(packet) + 10
    return begin


def lms_rail(rng):
    stream = Stream(1800, rng)
    case = Case("lms_rail", stream, note="mu = 0, taps on the rail and saturated soft outputs, then mu = 9 to 15, "
                                         f"one {FINE_PAYLOAD}-beat payload each, every payload ending in two zero beats")
    case.write(20, ADDR_STEP, 0)
    stream.packet(300, Channel(gain=0.45, rotation=0.3, noise=0.5), 300)
    stream.packet(700, Channel(gain=1.6, phase=0.5, noise=0.5), 300)
    case.write(1080, ADDR_STEP, 8)
    case.read(1170, ADDR_STEP)
    stream.packet(1400, random_channel(rng, payload=300), 300)

    # continue with fine steps
    longer = Stream(1800 + 8000, rng)
    for name in ("start", "valid", "beats"):
        getattr(longer, name)[:1800] = getattr(stream, name)
    longer.packets = stream.packets
    case.stream = longer
    end = fine_packets(rng, case, 1800 + 240)
    longer.trim(end + 30)
    return case


def backtoback(rng):
    stream = Stream(1660, rng)
    case = Case("backtoback", stream, note="minimum gaps, starts inside packets, gaps in a preamble and a payload")

    # send beats before any start, and a start without rx_valid
    for cycle in range(5, 10):
        stream.put(cycle, valid=1)
    stream.put(12, valid=0, start=1)

    # run a payload straight into the next start
    first = stream.packet(20, random_channel(rng, payload=200), 200)
    second = stream.packet(stream.end(first), random_channel(rng, payload=300), 300,
                           holes={50: 1, 120: 3, 200: 7})
    hole = second.payload_cycles[120] - 2
    stream.put(hole, valid=0, start=1)

    # start during a preamble, with the next training load on broadcast counter 63
    begin = stream.end(second)
    begin += (24 - begin) % 64
    cut = stream.packet(begin, random_channel(rng), 0, preamble_beats=2)
    fourth = stream.packet(cut.preamble_cycles[-1] + 1, random_channel(rng, payload=200), 200)

    # complete a correlation while the inverter is busy, with an early payload
    busy = stream.packet(stream.end(fourth), random_channel(rng), 0)
    sixth = stream.packet(busy.preamble_cycles[-1] + 10, random_channel(rng, payload=200), 200, gap=20)

    # leave invalid beats inside a preamble, one of them with rx_start
    last = stream.packet(stream.end(sixth), random_channel(rng, payload=200), 200, preamble_holes={1: 2, 3: 5})
    stream.put(last.preamble_cycles[3] - 2, valid=0, start=1)
    return case


def idle_edge(events):
    """First reg_clk edge at which an access finds the port idle and out of reset."""
    accesses, resets = bench_timeline(sorted(events, key=lambda e: e.cycle))
    edge = 0
    for access in accesses.values():
        edge = max(edge, access.end + IDLE_EDGES)
    for reset in resets.values():
        edge = max(edge, edge_after(reset.released) + IDLE_EDGES - 1)
    return edge


def cdc_sweep(rng):
    case = Case("cdc_sweep", None, bench_timing=True,
                note="each reset in each reg_clk cycle of a write and of a read, an access after each reset")
    words = [ADDR_PRE_X0 + n for n in range(8)]
    case.write(20, words[0], 0xC3000000)

    # Pair a write and a read of one word for each reset and position. The access after a
    # write reads the word back, and the one after a read writes a fresh value to the next word,
    # so that a port reset that wrongly clears the bank shows up.
    pair = 0
    for kind in (PORT_RESET, CORE_RESET, BOTH_RESET):
        for position in SWEEP_POSITIONS:
            addr = words[pair % 8]
            tag = (kind << 16) | ((position + 1) << 8)
            value_open = False
            for is_write in (True, False):
                start = idle_edge(case.events)
                if is_write:
                    case.write(math.floor(edge_time(start)), addr, 0x5A000000 | tag)
                else:
                    case.read(math.floor(edge_time(start)), addr, either=value_open)
                access = case.events[-1]

                # Assert the reset 1.9, 4.9 or 7.9 ns into the reg_clk cycle, away from both
                # edges, and vary it so the core side sees different phases.
                offset = (2, 5, 8)[pair % 3]
                reset_cycle = math.floor(edge_time(start + position)) + offset
                case.reset(reset_cycle, kind)
                case.events.sort(key=lambda e: e.cycle)

                # follow each reset with an access in its first free cycle
                follow = reset_cycle + 20 + 1
                if is_write:
                    accesses, _ = bench_timeline(case.events)
                    timing = accesses[next(i for i, e in enumerate(case.events) if e is access)]
                    value_open = kind == PORT_RESET and timing.open
                    case.read(follow, addr, either=value_open)
                else:
                    case.write(follow, words[(pair + 1) % 8], 0xC3000000 | tag)
                case.events.sort(key=lambda e: e.cycle)
            pair += 1

    # end with a packet
    accesses, _ = bench_timeline(case.events)
    begin = math.ceil(max(access.free for access in accesses.values())) + 20
    stream = Stream(begin + 400, rng)
    stream.packet(begin, random_channel(rng, payload=300), 300)
    case.stream = stream
    return case


TOP_RUNS = (workload, partial, idle, training, regport, reset_core, reset_reg, reset_both, singular,
            lms_rail, backtoback, cdc_sweep)
SEEDS = {run.__name__: 1000 + index for index, run in enumerate(TOP_RUNS)}


# properties a run must show

def check_run(case, result, probe):
    if case.name == "training":
        latency = training_cycles(case.stream, case.first_packet, result)
        if latency != 35:
            raise RuntimeError(f"training: latency {latency}, expected 35")
    if case.name == "workload":
        figure = symbols_per_cycle(result.soft_valid, result.soft_start)
        if figure != 16:
            raise RuntimeError(f"workload: symbols_per_cycle {figure}")
    if case.name == "lms_rail":
        if not (probe["acc_max"] == 32767 and probe["acc_min"] == -32767):
            raise RuntimeError("lms_rail: no accumulator reached both rails")
        if not (np.any(result.soft == 127) and np.any(result.soft == -127)):
            raise RuntimeError("lms_rail: soft outputs do not saturate both ways")
    if case.name == "singular" and not probe["w_rail"]:
        raise RuntimeError("singular: no trained W reached the rail")
    if case.name == "cdc_sweep":
        check_sweep(case)
    if case.name == "lms_rail":
        counts = ", ".join(f"{mu}: {probe['inexact'].get(mu, 0)}" for mu in FINE_STEPS)
        print(f"  negative steps whose shift drops ones, by mu: {counts}")
        if any(probe["inexact"].get(mu, 0) < FINE_MINIMUM for mu in FINE_STEPS):
            raise RuntimeError(f"lms_rail: fewer than {FINE_MINIMUM} negative steps drop ones at some mu")
    if case.idle_reset is not None and not probe["held"]:
        raise RuntimeError(f"{case.name}: the reset at cycle {case.idle_reset} finds a beat in flight, "
                           f"or a tile with zero soft output, error signs or coefficients")
    for event in case.events:
        if event.kind in RESET_KINDS and event.kind != CORE_RESET and in_scan(case.events, event.cycle, event.data):
            raise RuntimeError(f"{case.name}: only a core reset may fall in a scan mode window")


def negative_inexact(lms, lms_en):
    """Negative gradient components of the next update whose shift drops ones.

    Only there does rounding the step toward zero differ from flooring it.
    """
    valid, _, tag = lms["l8"]
    if not (valid and lms_en and lms["trained"] and tag == lms["load_tag"]):
        return 0
    mask = (1 << lms["mu"]) - 1
    count = 0
    for f in range(4):
        error_i, error_q = lms["err8"][2 * (f // 2)], lms["err8"][2 * (f // 2) + 1]
        sample = lms["win8"][:, f % 2]
        total = sample[:, 0] + sample[:, 1]
        difference = sample[:, 0] - sample[:, 1]
        real, imag = (total, difference) if error_i == error_q else (difference, total)
        for gradient, negate in ((real, error_i), (imag, error_q)):
            signed = -gradient if negate else gradient
            count += int(np.count_nonzero((signed < 0) & (((np.abs(signed) * 256) & mask) != 0)))
    return count


def make_probe(case):
    state = dict(acc_max=0, acc_min=0, w_rail=False, held=False, inexact={})

    def probe(cycle, core):
        if case.name == "lms_rail":
            mu = core.q["lms"]["mu"]
            state["inexact"][mu] = state["inexact"].get(mu, 0) + negative_inexact(core.q["lms"],
                                                                                  core.q["bank"]["lms_en"])
        acc = core.q["lms"]["acc"]
        state["acc_max"] = max(state["acc_max"], int(acc.max()))
        state["acc_min"] = min(state["acc_min"], int(acc.min()))
        w = core.q["inv"]["w"]
        if w is not None and not core.q["inv"]["singular"]:
            state["w_rail"] |= any(abs(v) == 32767 for element in w for v in element)

        # check what the tiles hold in the first cycle of the idle reset
        if cycle == case.idle_reset:
            tiles = core.q["tiles"]
            quiet = not any(tiles[name] for name in ("v3", "v4", "v5", "sv"))
            state["held"] = (quiet and np.all(np.any(tiles["soft"] != 0, axis=1))
                             and np.all(np.any(tiles["err"] != 0, axis=1)) and np.any(tiles["coef"] != 0))
    return probe, state


# tile-level runs

def pack_tile_stim(taps, rst_n, coef_load, win_start, win_valid, coef, window):
    lines = []
    win_bits = 24 * taps
    coef_bits = 56 * taps
    digits = (4 + win_bits + coef_bits + 3) // 4
    for n in range(len(rst_n)):
        value = 0
        for t in range(taps):
            for pol in range(2):
                sample = window[n, t, pol]
                field_value = (int(sample[0]) & 63) | ((int(sample[1]) & 63) << 6)
                value |= field_value << (t * 24 + pol * 12)
        coef_value = 0
        for f in range(4):
            for t in range(taps):
                c = coef[n, f, t]
                coef_value |= ((int(c[0]) & 127) | ((int(c[1]) & 127) << 7)) << ((f * taps + t) * 14)
        value |= coef_value << win_bits
        top = (int(coef_load[n]) << 3) | (int(win_start[n]) << 2) | (int(win_valid[n]) << 1) | int(rst_n[n])
        value |= top << (win_bits + coef_bits)
        lines.append(f"{value:0{digits}x}\n")
    return "".join(lines)


def pack_tile_expect(soft, soft_valid, soft_start, err):
    lines = []
    for n in range(len(soft)):
        value = 0
        for i in range(4):
            value |= (int(soft[n, i]) & 255) << (8 * i)
        value |= int(soft_valid[n]) << 32
        value |= int(soft_start[n]) << 33
        for i in range(4):
            value |= int(err[n, i]) << (34 + i)
        lines.append(f"{value:010x}\n")
    return "".join(lines)


class TileStimulus:
    def __init__(self, taps, lines):
        self.taps = taps
        self.lines = lines
        self.rst_n = np.ones(lines, dtype=np.int64)
        self.coef_load = np.zeros(lines, dtype=np.int64)
        self.win_start = np.zeros(lines, dtype=np.int64)
        self.win_valid = np.zeros(lines, dtype=np.int64)
        self.coef = np.zeros((lines, 4, taps, 2), dtype=np.int64)
        self.window = np.zeros((lines, taps, 2, 2), dtype=np.int64)
        self.idle_reset = None

    def check(self, name):
        """Fail if the idle reset finds a beat in flight, or zero soft output or error signs."""
        if self.idle_reset is None:
            return
        soft, valid, _, err = self.run()
        line = self.idle_reset
        held = range(line - 2, line + 2)
        if np.any(valid[held]) or not (np.all(soft[held] == soft[line]) and np.any(soft[line]) and np.any(err[line])):
            raise RuntimeError(f"{name}: the reset at line {line} does not find the outputs held and nonzero")

    def run(self):
        return em.simulate_tile(self.taps, self.lines, self.rst_n, self.coef_load, self.win_start,
                                self.win_valid, self.coef, self.window)

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        soft, valid, start, err = self.run()
        (folder / "tstim.hex").write_text(pack_tile_stim(self.taps, self.rst_n, self.coef_load, self.win_start,
                                                         self.win_valid, self.coef, self.window))
        (folder / "texpect.hex").write_text(pack_tile_expect(soft, valid, start, err))
        (folder / "tinfo.hex").write_text(f"{self.lines:08x}{0:08x}\n")
        return soft, valid


def channel_windows(rng, taps, channel, beats, position):
    """Windows of one position over consecutive payload beats of a channel."""
    stream = Stream(beats + 8, rng)
    stream.packet(0, channel, beats, gap=0)
    dist = em.Distributor(taps)
    windows = []
    for n in range(4, beats + 4):
        q = dist.reset()
        q["b_beat"] = stream.beats[n]
        q["b_tail"] = stream.beats[n - 1][:, em.SAMPLES - taps // 2:]
        q["a_beat"] = stream.beats[n + 1]
        q["a_valid"] = int(n + 1 < beats + 4)
        windows.append(dist.windows(q)[position])
    return np.array(windows)


def trained_coefficients(taps, channel, rng, spread=0):
    jones = np.linalg.inv(channel.jones())
    acc = np.zeros((4, taps, 2), dtype=np.int64)
    for f, (row, col) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
        value = jones[row, col] * 16384
        acc[f, taps // 2] = (int(round(value.real)), int(round(value.imag)))
    if spread:
        acc += rng.integers(-spread, spread + 1, size=acc.shape)
    return em.coefficient(np.clip(acc, -32767, 32767))


def tile_workload(rng, taps):
    lines = 2000
    stim = TileStimulus(taps, lines)
    n = 4
    segment = 0
    while n < lines - 20:
        # load coefficients for the next stretch
        channel = random_channel(rng)
        coef = trained_coefficients(taps, channel, rng, spread=1500 if segment % 2 else 0)
        if segment % 3 == 2:
            coef = rng.integers(-63, 64, size=(4, taps, 2))
        stim.coef_load[n] = 1
        stim.coef[n:] = coef
        length = int(rng.integers(60, 200))
        windows = channel_windows(rng, taps, channel, length, int(rng.integers(0, 16)))
        if segment % 3 == 2:
            windows = rng.integers(-32, 32, size=windows.shape)
        line = n + int(rng.integers(0, 3))
        for index in range(length):
            if line >= lines - 10:
                break
            if rng.random() < 0.1:
                line += int(rng.integers(1, 4))
            stim.win_valid[line] = 1
            stim.win_start[line] = int(index == 0)
            stim.window[line] = windows[index]
            line += 1
        n = line + int(rng.integers(1, 6))
        segment += 1

    # reset in the middle with beats in flight
    middle = lines // 2
    stim.rst_n[middle:middle + 3] = 0
    stim.coef_load[middle + 6] = 1
    return stim


def tile_corners(rng, taps):
    lines = 900
    stim = TileStimulus(taps, lines)
    c = taps // 2
    n = 4

    def window_at(line, x, y, start=0, valid=1):
        stim.win_valid[line] = valid
        stim.win_start[line] = start
        stim.window[line, :, 0] = x
        stim.window[line, :, 1] = y

    def load(line, coef):
        stim.coef_load[line] = 1
        stim.coef[line:] = coef

    # drive +-63 coefficients on +31 and -32 samples
    extremes = np.array([31, -32])
    for pattern in range(48):
        if pattern % 8 == 0:
            load(n, rng.choice([63, -63], size=(4, taps, 2)))
        x = rng.choice(extremes, size=(taps, 2))
        y = rng.choice(extremes, size=(taps, 2))
        if pattern == 0:
            load(n, np.full((4, taps, 2), 63) * np.array([1, -1]))
            x = np.tile([31, -32], (taps, 1))
            y = np.tile([31, -32], (taps, 1))
        if pattern == 1:
            x = np.tile([-32, 31], (taps, 1))
            y = x
        window_at(n, x, y, start=int(pattern == 0))
        n += 1
    n += 3

    # Hit rounding ties and the slicer boundary. Coefficient 16 on two taps makes the soft
    # value x0 + x1.
    unit = np.zeros((4, taps, 2), dtype=np.int64)
    unit[0, 0] = unit[0, 1] = (16, 0)
    unit[3, 0] = unit[3, 1] = (16, 0)
    load(n, unit)
    n += 1
    targets = [32, -32, 31, -31, 33, -33, 48, -48, 16, -16, 0, -1, 1, 47, -47, 49, -49, 62, -64, 15, -15, 17]
    for target in targets:
        first = int(np.clip(target, -32, 31))
        second = target - first
        x = np.zeros((taps, 2), dtype=np.int64)
        x[0] = (first, -first if -first <= 31 else 31)
        x[1] = (second, 0)
        y = np.zeros((taps, 2), dtype=np.int64)
        y[0] = (second, first)
        y[1] = (first, second)
        window_at(n, x, y)
        n += 2
    tie = np.zeros((4, taps, 2), dtype=np.int64)
    tie[0, c] = (1, 0)
    tie[3, c] = (0, 1)
    load(n, tie)
    n += 1
    for value in (8, -8, 24, -24, 7, -7, 9, -9, 31, -32, 0):
        x = np.zeros((taps, 2), dtype=np.int64)
        x[c] = (value, -value if value > -32 else 31)
        y = np.zeros((taps, 2), dtype=np.int64)
        y[c] = (value, value)
        window_at(n, x, y)
        n += 1
    n += 4

    # load coefficients on a window's line, the line after, and alone
    sets = [rng.integers(-63, 64, size=(4, taps, 2)) for _ in range(4)]
    for index, coef in enumerate(sets):
        load(n + index, coef)
        window_at(n, rng.integers(-32, 32, size=(taps, 2)), rng.integers(-32, 32, size=(taps, 2)))
        window_at(n + 1, rng.integers(-32, 32, size=(taps, 2)), rng.integers(-32, 32, size=(taps, 2)))
        n += 3
    stim.win_start[n] = 1
    n += 3

    # reset with beats in flight, which clears the coefficients too
    for index in range(10):
        window_at(n + index, rng.integers(-32, 32, size=(taps, 2)), rng.integers(-32, 32, size=(taps, 2)),
                  start=int(index == 0))
    stim.rst_n[n + 5:n + 7] = 0
    n += 14
    for index in range(6):
        window_at(n + index, rng.integers(-32, 32, size=(taps, 2)), rng.integers(-32, 32, size=(taps, 2)))
    n += 8
    load(n, rng.integers(-63, 64, size=(4, taps, 2)))
    n += 1

    # Reset with no beat in flight while the tile holds a soft output and error signs. Unit
    # cursors make the soft output twice the samples, all between 0 and 16, so every error
    # is negative. Windows after the reset then meet cleared coefficients.
    unit = np.zeros((4, taps, 2), dtype=np.int64)
    unit[0, c] = unit[3, c] = (32, 0)
    load(n, unit)
    x = np.zeros((taps, 2), dtype=np.int64)
    y = np.zeros((taps, 2), dtype=np.int64)
    x[c], y[c] = (3, 5), (4, 2)
    window_at(n + 2, x, y, start=1)
    n += 10
    stim.rst_n[n:n + 2] = 0
    stim.idle_reset = n
    n += 4
    for index in range(4):
        window_at(n + index, rng.integers(-32, 32, size=(taps, 2)), rng.integers(-32, 32, size=(taps, 2)))
    n += 10

    # Reset for a single cycle under a stream of windows, with the first window of a packet at
    # each stage of the pipeline in turn.
    for offset in range(6):
        load(n, rng.integers(-63, 64, size=(4, taps, 2)))
        for index in range(12):
            window_at(n + 1 + index, rng.integers(-32, 32, size=(taps, 2)),
                      rng.integers(-32, 32, size=(taps, 2)), start=int(index == 7 - offset))
        stim.rst_n[n + 8] = 0
        load(n + 10, rng.integers(-63, 64, size=(4, taps, 2)))
        n += 16

    # add random windows and sets with gaps
    while n < lines - 12:
        if rng.random() < 0.05:
            load(n, rng.integers(-63, 64, size=(4, taps, 2)))
        if rng.random() < 0.8:
            window_at(n, rng.integers(-32, 32, size=(taps, 2)), rng.integers(-32, 32, size=(taps, 2)),
                      start=int(rng.random() < 0.05))
        n += 1
    return stim


TILE_RUNS = (tile_workload, tile_corners)


# README of the folder

README = """\
Test cases
==========

The files in this folder are generated by ``model/gen_cases.py`` from the
reference model in ``model/``, so do not edit them. Regenerate them from the
repository root after any change of the model, of the stimulus or of ``TAPS``
in ``rtl/eq_pkg.sv``:

.. code-block:: sh

   python3 model/gen_cases.py

``python3 model/gen_cases.py --check`` regenerates every run in a temporary
folder and fails if any file differs from the ones here. The model's own
checks run with ``python3 model/test_model.py`` (or pytest).

These cases were generated for ``TAPS = {taps}``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Content
{rows}

A top-level run has ``stim.hex``, ``expect.hex``, ``events.hex`` and
``info.hex``, and a tile run has ``tstim.hex``, ``texpect.hex`` and
``tinfo.hex``. An event record is 144 bits, written as 42 hex digits whose
top six are zero.

Besides accesses and resets, ``events.hex`` may hold kind 0x20, which sets
``scan_mode`` for ``data`` ns from 0.15 ns after the ``clk`` edge that starts
its cycle. Only core resets fall inside such a window, at least five cycles
from its ends. The pin then acts without its synchronizer, so a core reset in
cycle n released L cycles later resets the core registers at edges n+1 to n+L,
and the first beat taken is the one on line n+L.

Conventions
-----------

The model runs one cycle before line 0 of ``stim.hex`` with every register in
its reset state and idle pins, because the bench releases its first reset so
that the core leaves reset one edge before it samples line 0. The broadcast
counter therefore reads 1 in cycle 0. A tile run starts with every tile
register reset and the tile's reset register released.

The expected data does not depend on when the register port performs an
access. Every run but ``cdc_sweep`` is simulated with each write landing 15, 45
and 195 cycles after its event, and with each access that a reset cuts taking
effect before the reset, after it, or not at all. The outputs agree in all of
them. A read whose value differs between them is written as kind 0x03 with both
values.

``cdc_sweep`` places each reset in a chosen ``reg_clk`` cycle of an access that
starts from an idle port, from the cycle before ``reg_req`` rises to the cycle
after ``reg_ack`` falls, and follows each reset with an access in its first free
cycle. It is simulated with the bench's own register timing. ``reg_clk`` rises
0.35 ns into core cycles 7, 17, 27 and so on, an access raises ``reg_req`` just
after the first ``reg_clk`` edge after its cycle, and ``reg_ack`` rises at the
sixth edge after that one and falls two edges later. Only a write that
``reg_rst_n`` cuts after its request has crossed to ``clk`` may take effect or
not, and the reads that depend on it are kind 0x03. The generator fails if some
reset kind misses some cycle of a write or of a read.
"""


def write_readme(folder, taps, rows):
    table = "".join(f"   * - ``{name}``\n     - {cycles}\n     - {note}\n" for name, cycles, note in rows)
    (folder / "README.rst").write_text(README.format(taps=taps, rows=table.rstrip("\n")))


def generate(folder, only=None, taps=None):
    taps = taps or em.read_taps()
    print(f"TAPS {taps}, writing {folder}")
    rows = []
    total = 0
    for run in TOP_RUNS:
        rng = np.random.default_rng(SEEDS[run.__name__])
        case = run(rng)
        if only and case.name not in only:
            continue
        began = time.time()
        probe, probed = make_probe(case)
        result = run_case(case, taps, probe)
        check_run(case, result, probed)
        write_case(folder / case.name, case, result)
        total += case.stream.cycles
        rows.append((case.name, case.stream.cycles, case.note))
        beats = int(result.soft_valid.sum())
        errors, symbols = symbol_errors(case.stream, result)
        rate = errors / symbols if symbols else 0.0
        print(f"{case.name:12s} {case.stream.cycles:6d} cycles, {beats:5d} output beats, "
              f"{len(case.events):3d} events, {len(variants(case))} variants, "
              f"decision errors {rate:.4f}, {time.time() - began:4.1f} s")
        if case.bench_timing:
            for line in coverage_table(sweep_coverage(case.events)):
                print(f"  {line}")
    for index, run in enumerate(TILE_RUNS):
        rng = np.random.default_rng(2000 + index)
        name = run.__name__
        if only and name not in only:
            continue
        stim = run(rng, taps)
        stim.check(name)
        soft, valid = stim.write(folder / name)
        rows.append((name, stim.lines, "tile: " + ("channel and random windows, coefficient loads, a reset"
                                                   if name == "tile_workload" else
                                                   "extreme values, rounding ties, slicer boundary, resets "
                                                   "with beats in flight, idle and for one cycle")))
        print(f"{name:12s} {stim.lines:6d} cycles, {int(valid.sum()):5d} output beats")
    if not only:
        write_readme(folder, taps, rows)
    print(f"top-level runs: {total} cycles in all")


def compare(reference, fresh):
    differences = []
    names = sorted({p.relative_to(reference) for p in reference.rglob("*") if p.is_file()}
                   | {p.relative_to(fresh) for p in fresh.rglob("*") if p.is_file()})
    for name in names:
        a, b = reference / name, fresh / name
        if not a.exists():
            differences.append(f"missing in {reference}: {name}")
        elif not b.exists():
            differences.append(f"not generated: {name}")
        elif not filecmp.cmp(a, b, shallow=False):
            differences.append(f"differs: {name}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Generate the Mothwort-EQ test cases.")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--check", action="store_true", help="regenerate and compare with the folder")
    parser.add_argument("--only", nargs="*", help="runs to generate")
    parser.add_argument("--taps", type=int, choices=(3, 4, 5), help="override TAPS of rtl/eq_pkg.sv")
    args = parser.parse_args()
    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(Path(scratch), args.only, args.taps)
            differences = compare(args.out, Path(scratch)) if not args.only else [
                d for name in args.only for d in compare(args.out / name, Path(scratch) / name)]
        for line in differences:
            print(line)
        if differences:
            print(f"CHECK FAIL: {len(differences)} files differ from {args.out}")
            return 1
        print(f"CHECK PASS: {args.out} matches the model")
        return 0
    generate(args.out, args.only, args.taps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
