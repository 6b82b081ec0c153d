# Self-checks of the Mothwort-EQ model
import math
import sys
import tempfile
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eq_model as em  # noqa: E402
import gen_cases as gc  # noqa: E402
from channel import Channel, Stream  # noqa: E402

TAPS = em.read_taps()


def run(stream, taps=TAPS, events=(), window_delay=em.LMS_WINDOW_DELAY, probe=None):
    case = gc.Case("check", stream, list(events))
    core_cycles, writes, reads = gc.schedule(case.events, "mid", "after")
    soft, valid, start, _ = em.simulate(taps, stream.start, stream.valid, stream.beats, core_cycles,
                                        writes, reads, window_delay=window_delay, probe=probe)
    return gc.Result(soft, valid, start)


def decisions(soft):
    return np.where(soft >= 0, 1, -1) * np.where(np.abs(soft) >= 32, 3, 1)


def sent(packet, index):
    symbols = packet.symbols[:, 16 * index:16 * index + 16]
    return np.stack([symbols[0].real, symbols[0].imag, symbols[1].real, symbols[1].imag], axis=1)


def error_rate(stream, result):
    errors, symbols = gc.symbol_errors(stream, result)
    return errors / symbols


# arithmetic

def test_rounding_and_slicer():
    assert [em.rhaz(v, 4) for v in (8, -8, 7, -7, 24, -24, 9)] == [1, -1, 0, 0, 2, -2, 1]
    assert list(em.soft_value(np.array([3000, -3000, 2040, -2040]))) == [127, -127, 127, -127]
    assert list(em.coefficient([32640, 32767, -32767, 16382, 255, 256, -256])) == [63, 63, -63, 32, 0, 1, -1]
    soft = np.array([16, 48, -16, -48, 0, -1, 32, -32, 31, 127, -127])
    assert list(em.error_sign(soft)) == [0, 0, 0, 0, 1, 0, 1, 0, 0, 0, 1]


def test_inverter():
    assert em.TABLE[0] == 32514
    w, singular = em.invert((1024, 0), (0, 0), (0, 0), (1024, 0))
    assert w == ((16382, 0), (0, 0), (0, 0), (16382, 0)) and not singular
    assert list(em.coefficient(w[0])) == [32, 0]

    # invert J = 0 and a rank-one J
    w, singular = em.invert((0, 0), (0, 0), (0, 0), (0, 0))
    assert singular and w == ((0, 0),) * 4
    w, singular = em.invert((1024, 0), (0, 0), (1024, 0), (0, 0))
    assert singular and w == ((0, 0), (0, 0), (-32767, 0), (32767, 0))

    # compare with a floating-point inverse
    rng = np.random.default_rng(3)
    for _ in range(200):
        j = rng.integers(-1500, 1500, size=(2, 2, 2)) + np.array([[[1024, 0], [0, 0]], [[0, 0], [1024, 0]]])
        jc = j[..., 0] + 1j * j[..., 1]
        reference = np.linalg.inv(jc) * 1024 * 16384
        if np.max(np.abs(reference)) > 30000:
            continue
        w, _ = em.invert(*(tuple(int(v) for v in j[r, c]) for r, c in ((0, 0), (0, 1), (1, 0), (1, 1))))
        got = np.array([complex(*w[0]), complex(*w[1]), complex(*w[2]), complex(*w[3])]).reshape(2, 2)
        assert np.max(np.abs(got - reference)) < 0.005 * np.max(np.abs(reference)) + 4


# distributor

def test_cursor_on_sample_2k():
    for taps in (3, 4, 5):
        cursor = taps // 2
        dist = em.Distributor(taps)
        q = dist.reset()
        beat = np.zeros((2, 32, 2), dtype=np.int64)
        beat[:, :, 0] = np.arange(32)
        beat[1, :, 1] = 1
        previous = beat.copy()
        previous[:, :, 0] += 100
        following = beat.copy()
        following[:, :, 0] += 200
        q.update(b_beat=beat, b_tail=previous[:, 32 - cursor:], a_beat=following, a_valid=1)
        windows = dist.windows(q)
        for k in range(16):
            assert windows[k, cursor, 0, 0] == 2 * k and windows[k, cursor, 1, 1] == 1
            for t in range(taps):
                i = 2 * k - cursor + t
                want = i if 0 <= i < 32 else 100 + 32 + i if i < 0 else 200
                assert windows[k, t, 0, 0] == want
        q["a_valid"] = 0
        if taps == 5:
            assert np.all(dist.windows(q)[15, 4] == 0)


# training

def unit_packet(gap=40, payload=120, seed=11, channel=None):
    stream = Stream(payload + gap + 120, np.random.default_rng(seed))
    packet = stream.packet(10, channel or Channel(noise=0.3, isi=False), payload, gap=gap)
    return stream, packet


def test_unit_channel_trains_to_unit_cursor():
    for taps in (3, 4, 5):
        stream, packet = unit_packet()
        coefficients = {}
        result = run(stream, taps=taps,
                     probe=lambda n, core: coefficients.__setitem__(n + 1, core.q["tiles"]["coef"].copy()))
        last = packet.preamble_cycles[-1]
        trained = coefficients[last + 35]
        want = np.zeros_like(trained)
        want[0, taps // 2] = want[3, taps // 2] = (32, 0)
        assert np.array_equal(trained, want), taps
        assert not np.any(coefficients[last + 34])

        # check the first payload decisions
        first = packet.payload_cycles[0]
        assert result.soft_start[first + 6] == 1
        assert np.array_equal(decisions(result.soft[first + 6]), sent(packet, 0)), taps
        assert error_rate(stream, result) == 0, taps


def test_pipeline_timing():
    stream, packet = unit_packet(payload=200)
    trace = dict(coef_load=[], changed=[])
    previous = [None]

    def probe(n, core):
        lms = core.q["lms"]
        if lms["coef_load"]:
            trace["coef_load"].append(n + 1)
        if previous[0] is not None and not np.array_equal(previous[0], lms["acc"]):
            trace["changed"].append(n + 1)
        previous[0] = lms["acc"].copy()

    run(stream, probe=probe)
    last = packet.preamble_cycles[-1]

    # expect a broadcast every 64 cycles and after the training load
    assert last + 34 in trace["coef_load"]
    assert all(n % 64 == 63 for n in trace["coef_load"] if n != last + 34)

    # expect accumulator changes in cycle 9 of payload beats
    assert trace["changed"][0] == last + 34
    assert set(trace["changed"][1:]) <= {line + 9 for line in packet.payload_cycles}


def test_training_latency():
    stream, packet = unit_packet(gap=0)
    result = run(stream)
    last = packet.preamble_cycles[-1]
    assert not np.any(result.soft[last + 31 + 6])
    assert np.any(result.soft[last + 32 + 6])
    assert gc.training_cycles(stream, packet, result) == 35


def test_scaled_rotated_channel():
    channel = Channel(gain=0.75, rotation=0.45, phase=1.1, birefringence=0.2, noise=0.4)
    stream, packet = unit_packet(payload=200, channel=channel, seed=12)
    result = run(stream)
    assert error_rate(stream, result) < 0.001


def test_lms_window_delay():
    rates = {}
    for delay in (5, 6):
        stream, _ = unit_packet(payload=300, seed=13, channel=Channel(noise=0.5, drift=0.5 / 344))
        rates[delay] = error_rate(stream, run(stream, window_delay=delay))
    print(f"  decision error rate with the window delayed 5: {rates[5]:.4f}, 6: {rates[6]:.4f}")
    assert rates[6] < 0.002 and rates[5] > rates[6] + 0.03


# rails

def test_tap_on_rail():
    stream = Stream(700, np.random.default_rng(14))
    stream.packet(250, Channel(gain=0.45, rotation=0.3, noise=0.5), 300)
    seen = dict(low=0, high=0, coef=0)

    def probe(n, core):
        acc = core.q["lms"]["acc"]
        seen["low"] = min(seen["low"], int(acc.min()))
        seen["high"] = max(seen["high"], int(acc.max()))
        seen["coef"] = max(seen["coef"], int(np.abs(core.q["tiles"]["coef"]).max()))
        assert np.all(em.coefficient(acc)[acc == 32767] == 63)

    run(stream, events=[gc.Event(5, gc.WRITE, em.ADDR_STEP, 0)], probe=probe)
    assert seen["high"] == 32767 and seen["low"] == -32767 and seen["coef"] == 63

    # saturate one update past the rail
    engine = em.LmsEngine(TAPS)
    q = engine.reset()
    q.update(acc=np.full((4, TAPS, 2), 32760), trained=1, mu=0, l8=(1, 0, 0),
             err8=np.array([1, 1, 1, 1]), win8=np.full((TAPS, 2, 2), 31))
    updated = engine.update(q, 1)
    assert np.all(updated[..., 0] == 32767) and np.all(updated[..., 1] == 32760)


# small steps

def clean_channel_run(mu, payload=20000):
    stream = Stream(300 + 4 + 40 + payload + 10, np.random.default_rng(19))
    stream.packet(300, Channel(gain=0.6, rotation=0.4, phase=0.3, noise=0.0), payload, gap=40)
    end = {}
    result = run(stream, events=[gc.Event(5, gc.WRITE, em.ADDR_STEP, mu)],
                 probe=lambda n, core: end.__setitem__("acc", core.q["lms"]["acc"]))
    errors, symbols = gc.symbol_errors(stream, result)
    assert symbols == 64 * payload, (mu, symbols)
    return errors / symbols, int(end["acc"].sum())


def test_small_steps_hold_clean_channel():
    # A step that rounds toward minus infinity turns every small negative gradient into -1,
    # so the accumulators drift off the trained set on a clean channel.
    wrong = {}
    for mu in range(9, 16):
        rate, total = clean_channel_run(mu)
        print(f"  mu {mu}: fraction wrong {rate:.6f}, accumulator sum {total}")
        if rate:
            wrong[mu] = rate
    assert not wrong, wrong


# throughput

def test_symbols_per_cycle():
    stream, _ = unit_packet(payload=100)
    result = run(stream)
    assert gc.symbols_per_cycle(result.soft_valid, result.soft_start) == 16
    stream = Stream(300, np.random.default_rng(11))
    stream.packet(10, Channel(noise=0.3), 100, holes={40: 1})
    result = run(stream)
    assert gc.symbols_per_cycle(result.soft_valid, result.soft_start) < 16


# register bank and resets

def test_register_bank():
    core = em.Core(TAPS)
    assert [core.read(a) for a in range(0x0E)] == [0x4D510000 + TAPS, 1, 8, 0, *em.RESET_PRE_X, *em.RESET_PRE_Y, 0, 0]
    idle = np.zeros((2, 32, 2), dtype=np.int64)
    for addr, data in ((em.ADDR_ID, 0), (em.ADDR_STEP, 0xFFFFFFFC), (em.ADDR_CTRL, 0x100), (0x0E, 5)):
        core.cycle(0, 0, idle, access=(True, addr, data))
    assert (core.read(em.ADDR_ID), core.read(em.ADDR_STEP), core.read(em.ADDR_STATUS), core.read(0x0E)) == \
        (0x4D510000 + TAPS, 12, 4, 0)
    assert core.read(em.ADDR_CTRL) == 0

    # take a start, which acts while its beat is in stage B
    core.cycle(1, 1, idle)
    core.cycle(0, 0, idle)
    assert core.read(em.ADDR_STATUS) == 4 and core.q["lms"]["mu"] == 8 and core.read(em.ADDR_PACKETS) == 0
    core.cycle(0, 0, idle)
    assert core.read(em.ADDR_STATUS) == 0 and core.q["lms"]["mu"] == 12 and core.read(em.ADDR_PACKETS) == 1


def test_start_in_stage_b():
    idle = np.zeros((2, 32, 2), dtype=np.int64)
    new_words = gc.NEW_PRE_X + gc.NEW_PRE_Y

    # Write at offset 0 (start at the pins), 1 (stage A), 2 (stage B) or 3 (after it), and
    # see what the start takes.
    outcomes = {}
    for offset in range(4):
        core = em.Core(TAPS)
        for word, value in enumerate(new_words):
            core.cycle(0, 0, idle, access=(True, em.ADDR_PRE_X0 + word, value))
        core.cycle(0, 0, idle, access=(True, em.ADDR_STEP, 5))
        for cycle in range(4):
            access = None
            if cycle == offset:
                access = (True, em.ADDR_CTRL, 0x101)
            elif cycle == offset + 1 == 3:
                access = (False, em.ADDR_PACKETS, 0)
            core.cycle(int(cycle == 0), int(cycle == 0), idle, access=access)
        outcomes[offset] = (core.q["corr"]["words"] == new_words, core.read(em.ADDR_STATUS) >> 2,
                            core.read(em.ADDR_PACKETS))
    assert outcomes == {0: (True, 0, 1), 1: (True, 0, 1), 2: (False, 1, 1), 3: (False, 1, 1)}, outcomes

    # count a payload beat in stage B
    core = em.Core(TAPS)
    lines = [(1, 1)] + [(0, 1)] * 4
    beats = []
    for start, valid in lines + [(0, 0)] * 3:
        core.cycle(start, valid, idle)
        beats.append(core.read(em.ADDR_BEATS))
    assert beats == [0, 0, 0, 0, 0, 0, 1, 1], beats


def test_core_reset_timing():
    # reset in cycle 40 for 20 ns: line 61 is dropped and line 62 is taken
    for line, packets in ((61, 0), (62, 1)):
        stream = Stream(200, np.random.default_rng(15))
        stream.packet(line, Channel(), 10, gap=0)
        case = gc.Case("check", stream, [gc.Event(40, gc.CORE_RESET, data=20), gc.Event(150, gc.READ, 0x0C)])
        core_cycles, writes, reads = gc.schedule(case.events, "mid", "after")
        assert min(core_cycles) == 40 and max(core_cycles) == 61
        *_, values = em.simulate(TAPS, stream.start, stream.valid, stream.beats, core_cycles, writes, reads)
        assert values[1] == [packets]


def test_scan_mode_reset_timing():
    # a core reset in scan mode ends two edges sooner, so line 60 is taken
    for line, packets, scan in ((60, 0, False), (60, 1, True), (59, 0, True)):
        stream = Stream(200, np.random.default_rng(15))
        stream.packet(line, Channel(), 10, gap=0)
        events = [gc.Event(40, gc.CORE_RESET, data=20), gc.Event(150, gc.READ, 0x0C)]
        if scan:
            events.append(gc.Event(20, gc.SCAN, data=60))
        case = gc.Case("check", stream, sorted(events, key=lambda e: e.cycle))
        core_cycles, writes, reads = gc.schedule(case.events, "mid", "after")
        assert max(core_cycles) == (59 if scan else 61)
        *_, values = em.simulate(TAPS, stream.start, stream.valid, stream.beats, core_cycles, writes, reads)
        read = next(index for index, e in enumerate(case.events) if e.kind == gc.READ)
        assert values[read] == [packets], (line, scan, values)

    # refuse a reset across the edge of a window
    events = [gc.Event(20, gc.SCAN, data=30), gc.Event(40, gc.CORE_RESET, data=20)]
    try:
        gc.reset_cycles(events)
    except RuntimeError as error:
        assert "scan mode window" in str(error)
    else:
        raise AssertionError("a reset across a scan mode window was taken")


def test_designed_preamble():
    rng = np.random.default_rng(17)
    for jones in gc.length_sweep(rng)[::5]:
        parts = gc.jones_parts(jones[0], jones[1], jones[3])
        beats = gc.designed_preamble(rng, parts)
        assert gc.correlate(beats) == jones
        assert beats.min() >= -32 and beats.max() <= 31
        core = em.Core(TAPS)
        for index in range(4):
            core.cycle(int(index == 0), 1, beats[index])
        completed = None
        for _ in range(6):
            core.cycle(0, 0, np.zeros((2, 32, 2), dtype=np.int64))
            completed = completed or core.corr.complete(core.q["corr"])
        assert tuple(tuple(int(v) for v in element) for element in completed[0]) == jones

    # expect an unrealizable J to be refused
    assert gc.jones_parts((3000, 1000), (0, 0), (2, 0)) is None
    assert gc.jones_parts((1, 0), (1, 0), (2, 0)) is None


def test_seed_errors_show():
    # every seed entry with any one bit wrong changes the trained coefficients of some J
    matrices = gc.seed_sweep(np.random.default_rng(18))
    seen = {}
    for jones in matrices:
        index = gc.normalized(np.array([jones[0]]), np.array([jones[3]]))["index"][0]
        seen.setdefault(int(index), []).append(jones)
    assert sorted(seen) == list(range(64))
    table = list(em.TABLE)
    for index in (0, 35, 63):
        for bit in range(15):
            changed = False
            for jones in seen[index]:
                reference = em.coefficient(np.array(em.invert(*jones)[0]))
                em.TABLE[index] = table[index] ^ (1 << bit)
                try:
                    changed |= not np.array_equal(em.coefficient(np.array(em.invert(*jones)[0])), reference)
                finally:
                    em.TABLE[index] = table[index]
            assert changed, (index, bit)


def test_idle_reset_check():
    # the idle reset of reset_core must find every tile holding, and fail inside a payload
    case = gc.reset_core(np.random.default_rng(gc.SEEDS["reset_core"]))
    probe, probed = gc.make_probe(case)
    gc.check_run(case, gc.run_case(case, TAPS, probe), probed)
    busy = gc.Case(case.name, case.stream, list(case.events), idle_reset=case.stream.packets[0].payload_cycles[50])
    probe, probed = gc.make_probe(busy)
    result = gc.run_case(busy, TAPS, probe)
    try:
        gc.check_run(busy, result, probed)
    except RuntimeError as error:
        assert "in flight" in str(error)
    else:
        raise AssertionError("a reset in mid-payload passed the held-output check")


def test_bench_register_timing():
    # idle access, a queued one, and one raised during a port reset
    events = [gc.Event(27, gc.WRITE, em.ADDR_STEP, 9), gc.Event(30, gc.READ, em.ADDR_STEP),
              gc.Event(300, gc.PORT_RESET, data=20), gc.Event(305, gc.READ, em.ADDR_STEP)]
    accesses, resets = gc.bench_timeline(events)
    first, second, third = accesses[0], accesses[1], accesses[3]
    assert math.floor(gc.edge_time(first.start)) == 27
    assert (first.ack - first.start, first.end - first.start) == (6, 8)
    assert second.start == first.end + 1 and second.ack - second.start == 6
    assert third.sample == resets[2].first_take and not third.cut
    assert third.perform[0] > 300 + 20


def test_sweep_covers_every_reset_position():
    case = gc.cdc_sweep(np.random.default_rng(gc.SEEDS["cdc_sweep"]))
    coverage = gc.check_sweep(case)
    assert len(coverage) == len(gc.RESET_KINDS) * 2 * len(gc.SWEEP_POSITIONS)

    # drop one reset, then crowd the accesses so that they queue
    dropped = [e for e in case.events if e.kind == gc.BOTH_RESET][4]
    missing = gc.Case(case.name, case.stream, [e for e in case.events if e is not dropped])
    crowded = gc.Case(case.name, case.stream, [gc.Event(e.cycle // 2, e.kind, e.addr, e.data, e.expect, e.alt)
                                               for e in case.events])
    for broken in (missing, crowded):
        try:
            gc.check_sweep(broken)
        except RuntimeError as error:
            assert "not covered" in str(error)
        else:
            raise AssertionError("an incomplete sweep passed the coverage check")


# files

def test_file_formats():
    stream = Stream(3, np.random.default_rng(16))
    stream.put(1, valid=1, start=1)
    line = gc.stim_lines(stream).splitlines()[1]
    value = int(line, 16)
    assert len(line) == 193 and value >> 768 == 3
    for p in range(2):
        for s in range(32):
            field = (value >> (p * 384 + s * 12)) & 0xFFF
            sample = stream.beats[1, p, s]
            assert field == (sample[0] & 63) | ((sample[1] & 63) << 6)
    soft = np.zeros((1, 16, 4), dtype=np.int64)
    soft[0, 5] = (-1, 2, -128 + 1, 127)
    result = gc.Result(soft, np.array([1]), np.array([0]))
    line = gc.expect_lines(result).strip()
    value = int(line, 16)
    assert len(line) == 129 and value >> 512 == 1
    assert (value >> (5 * 32)) & 0xFFFFFFFF == 0x7F8102FF


def test_regeneration_is_deterministic():
    with tempfile.TemporaryDirectory() as scratch:
        first, second = Path(scratch) / "a", Path(scratch) / "b"
        for folder in (first, second):
            gc.generate(folder, only=["idle", "tile_corners"])
        assert not gc.compare(first, second)
        assert (first / "idle" / "expect.hex").exists() and (first / "tile_corners" / "texpect.hex").exists()


def main():
    failures = 0
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    for name, test in tests:
        began = time.time()
        try:
            test()
            print(f"PASS {name} ({time.time() - began:.1f} s)")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failures} of {len(tests)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
