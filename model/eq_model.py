# Mothwort-EQ reference model
import re
from collections import deque
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
POSITIONS = 16
SAMPLES = 32

ID_BASE = 0x4D510000
RESET_PRE_X = (0x3A6C95E1, 0xC71B2D48, 0x5E0F93A6, 0x8D4271BC)
RESET_PRE_Y = (0xF6A0592D, 0x0BD7E184, 0x92C35F6A, 0x418EBD70)

ADDR_ID, ADDR_CTRL, ADDR_STEP, ADDR_STATUS = 0x00, 0x01, 0x02, 0x03
ADDR_PRE_X0, ADDR_PRE_Y0 = 0x04, 0x08
ADDR_PACKETS, ADDR_BEATS = 0x0C, 0x0D

TRAIN_LOAD_CYCLE = 33
LMS_WINDOW_DELAY = 6


def read_taps(path=ROOT / "rtl" / "eq_pkg.sv"):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no TAPS in {path}")
    taps = int(match.group(1))
    if taps not in (3, 4, 5):
        raise ValueError(f"TAPS {taps} is not 3, 4 or 5")
    return taps


# rounding and saturation

def rhaz(value, shift):
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def rhaz_array(value, shift):
    magnitude = (np.abs(value) + (1 << (shift - 1))) >> shift
    return np.where(value < 0, -magnitude, magnitude)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def coefficient(acc):
    """Coefficient codes of accumulator values (any shape)."""
    return np.clip(rhaz_array(np.asarray(acc, dtype=np.int64), 9), -63, 63)


def soft_value(total):
    return np.clip(rhaz_array(total, 4), -127, 127)


def error_sign(soft):
    decision = np.where(soft >= 0, 1, -1) * np.where(np.abs(soft) >= 32, 48, 16)
    return (soft - decision < 0).astype(np.int64)


# inverter

TABLE = [(2**30 + h) // (2 * h) for h in (2**14 + 256 * i + 128 for i in range(64))]


def _cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def _mag(value):
    return value if value >= 0 else -value - 1


def _sign(value):
    return (value > 0) - (value < 0)


def _scale(value, shift):
    return value << shift if shift >= 0 else rhaz(value, -shift)


def invert(a, b, c, d):
    """W = J^-1 in accumulator format; returns ((W11, W12, W21, W22), singular)."""
    adjugate = (d, (-b[0], -b[1]), (-c[0], -c[1]), a)

    # form the determinant
    p1 = _cmul(a, d)
    p2 = _cmul(b, c)
    det = (p1[0] - p2[0], p1[1] - p2[1])

    # normalize det into dn
    length = (_mag(det[0]) | _mag(det[1])).bit_length()
    s = max(0, length - 14)
    dn = (det[0] >> s, det[1] >> s)
    conj_dn = (dn[0], -dn[1])
    big_d = _cmul(dn, conj_dn)[0]

    # saturate a singular matrix
    if big_d == 0:
        w = tuple((32767 * _sign(x[0]), 32767 * _sign(x[1])) for x in adjugate)
        return w, True

    # invert D by table and Newton-Raphson
    k = big_d.bit_length()
    m = big_d >> (k - 15) if k >= 15 else big_d << (15 - k)
    x0 = TABLE[(m >> 8) & 63]
    e = ((1 << 30) - m * x0) >> 15
    x1 = min((x0 * e) >> 14, 32767)

    # scale the adjugate by q
    q = _cmul(conj_dn, (x1, 0))
    q = (q[0] >> 15, q[1] >> 15)
    shift = 25 - k - s
    w = tuple(tuple(clamp(_scale(v, shift), -32767, 32767) for v in _cmul(x, q)) for x in adjugate)
    return w, False


# preamble symbols

def preamble_symbols(words):
    """Complex QPSK symbols (re, im) of four preamble words, shape (64, 2)."""
    symbols = np.zeros((64, 2), dtype=np.int64)
    for word_index, word in enumerate(words):
        for i in range(16):
            sign_i = (word >> (2 * i)) & 1
            sign_q = (word >> (2 * i + 1)) & 1
            symbols[16 * word_index + i] = (1 - 2 * sign_i, 1 - 2 * sign_q)
    return symbols


# register bank

class RegisterBank:
    def __init__(self, taps):
        self.taps = taps

    def reset(self):
        return dict(lms_en=1, mu=8, singular=0, pending=0,
                    staged=RESET_PRE_X + RESET_PRE_Y, packets=0, beats=0)

    def read(self, q, trained, addr):
        if addr == ADDR_ID:
            return ID_BASE + self.taps
        if addr == ADDR_CTRL:
            return q["lms_en"]
        if addr == ADDR_STEP:
            return q["mu"]
        if addr == ADDR_STATUS:
            return q["singular"] | (trained << 1) | (q["pending"] << 2)
        if ADDR_PRE_X0 <= addr < ADDR_PRE_X0 + 8:
            return q["staged"][addr - ADDR_PRE_X0]
        if addr == ADDR_PACKETS:
            return q["packets"]
        if addr == ADDR_BEATS:
            return q["beats"]
        return 0

    def next(self, q, write, accepted_start, payload, singular_load):
        d = dict(q)
        commit = False
        if write is not None:
            addr, data = write
            if addr == ADDR_CTRL:
                d["lms_en"] = data & 1
                commit = bool(data & 0x100)
            elif addr == ADDR_STEP:
                d["mu"] = data & 15
            elif addr == ADDR_STATUS:
                if data & 1:
                    d["singular"] = 0
            elif ADDR_PRE_X0 <= addr < ADDR_PRE_X0 + 8:
                staged = list(q["staged"])
                staged[addr - ADDR_PRE_X0] = data & 0xFFFFFFFF
                d["staged"] = tuple(staged)
        if singular_load:
            d["singular"] = 1
        if commit:
            d["pending"] = 1
        elif accepted_start:
            d["pending"] = 0
        d["packets"] = (q["packets"] + accepted_start) & 0xFFFFFFFF
        d["beats"] = (q["beats"] + payload) & 0xFFFFFFFF
        return d


# distributor

class Distributor:
    def __init__(self, taps):
        self.taps = taps
        self.cursor = taps // 2
        index = np.array([[2 * k + t for t in range(taps)] for k in range(POSITIONS)])
        self.index = index  # into tail + beat + next sample

    def reset(self):
        zero_beat = np.zeros((2, SAMPLES, 2), dtype=np.int64)
        return dict(a_valid=0, a_start=0, a_beat=zero_beat,
                    started=0, pre_left=0, tag=0, pos=0, first=0,
                    b_beat=zero_beat, b_tail=np.zeros((2, self.cursor, 2), dtype=np.int64),
                    b_payload=0, b_first=0, b_pos=0, b_tag=0, b_pre=0, b_index=0, b_start=0)

    def classify(self, q):
        """Kind of the beat in stage A: None, 'pre' or 'payload', with its fields."""
        if not q["a_valid"]:
            return None
        if q["a_start"]:
            return dict(kind="pre", index=0, tag=q["tag"] ^ 1, start=1)
        if q["pre_left"] > 0:
            return dict(kind="pre", index=4 - q["pre_left"], tag=q["tag"], start=0)
        if q["started"]:
            return dict(kind="payload", pos=q["pos"], first=q["first"], tag=q["tag"], start=0)
        return None

    def windows(self, q):
        """Sample windows of every position, shape (16, TAPS, 2 polarizations, 2 components)."""
        extra = q["a_beat"][:, :1] if q["a_valid"] else np.zeros((2, 1, 2), dtype=np.int64)
        extended = np.concatenate([q["b_tail"], q["b_beat"], extra], axis=1)
        return extended[:, self.index].transpose(1, 2, 0, 3)

    def next(self, q, pins, beat_class):
        start, valid, beat = pins
        d = dict(q)

        # load stage A
        d["a_valid"] = valid
        d["a_start"] = start
        d["a_beat"] = beat

        # track the packet and load stage B
        d["b_payload"] = 0
        d["b_first"] = 0
        d["b_pre"] = 0
        d["b_start"] = 0
        if beat_class is not None:
            d["b_tail"] = q["b_beat"][:, SAMPLES - self.cursor:]
            d["b_beat"] = q["a_beat"]
            d["b_tag"] = beat_class["tag"]
            if beat_class["kind"] == "pre":
                d["b_pre"] = 1
                d["b_index"] = beat_class["index"]
                if beat_class["start"]:
                    d["b_start"] = 1
                    d["started"] = 1
                    d["tag"] = beat_class["tag"]
                    d["pre_left"] = 3
                    d["pos"] = 0
                    d["first"] = 1
                else:
                    d["pre_left"] = q["pre_left"] - 1
            else:
                d["b_payload"] = 1
                d["b_first"] = beat_class["first"]
                d["b_pos"] = beat_class["pos"]
                d["pos"] = (q["pos"] + 1) % POSITIONS
                d["first"] = 0
        return d


# tiles

class TileArray:
    """Tiles of n positions that share one coefficient set."""

    def __init__(self, taps, count=POSITIONS):
        self.taps = taps
        self.count = count

    def reset(self, reset_held=False):
        zero_soft = np.zeros((self.count, 4), dtype=np.int64)
        return dict(rst_q=int(reset_held), coef=np.zeros((4, self.taps, 2), dtype=np.int64),
                    v3=0, s3=0, window=np.zeros((self.count, self.taps, 2, 2), dtype=np.int64),
                    v4=0, s4=0, p4=zero_soft, v5=0, s5=0, p5=zero_soft,
                    soft=zero_soft, sv=0, ss=0, err=zero_soft)

    @staticmethod
    def sums(window, coef):
        xr, xi = window[:, :, 0, 0], window[:, :, 0, 1]
        yr, yi = window[:, :, 1, 0], window[:, :, 1, 1]
        hxx_r, hxx_i = coef[0, :, 0], coef[0, :, 1]
        hxy_r, hxy_i = coef[1, :, 0], coef[1, :, 1]
        hyx_r, hyx_i = coef[2, :, 0], coef[2, :, 1]
        hyy_r, hyy_i = coef[3, :, 0], coef[3, :, 1]
        sxr = xr @ hxx_r - xi @ hxx_i + yr @ hxy_r - yi @ hxy_i
        sxi = xi @ hxx_r + xr @ hxx_i + yi @ hxy_r + yr @ hxy_i
        syr = xr @ hyx_r - xi @ hyx_i + yr @ hyy_r - yi @ hyy_i
        syi = xi @ hyx_r + xr @ hyx_i + yi @ hyy_r + yr @ hyy_i
        return np.stack([sxr, sxi, syr, syi], axis=1)

    def next(self, q, win_data, win_valid, win_start, coef_data, coef_load, rst):
        d = dict(q)
        d["rst_q"] = int(rst)

        # Apply the registered reset. It clears the coefficient register as well, so an
        # untrained tile gives zero output.
        if q["rst_q"]:
            reset = self.reset()
            for name in ("coef", "v3", "s3", "v4", "s4", "v5", "s5", "soft", "sv", "ss", "err"):
                d[name] = reset[name]
            return d

        # load coefficients and window
        if coef_load:
            d["coef"] = coef_data
        d["v3"] = int(win_valid)
        d["s3"] = int(win_valid and win_start)
        if win_valid:
            d["window"] = win_data

        # form products and sums
        d["v4"], d["s4"] = q["v3"], q["s3"]
        if q["v3"]:
            d["p4"] = self.sums(q["window"], q["coef"])
        d["v5"], d["s5"] = q["v4"], q["s4"]
        if q["v4"]:
            d["p5"] = q["p4"]

        # round, saturate and slice
        d["sv"], d["ss"] = q["v5"], q["s5"]
        if q["v5"]:
            d["soft"] = soft_value(q["p5"])
        if q["sv"]:
            d["err"] = error_sign(q["soft"])
        return d


# correlator

class Correlator:
    def reset(self):
        zero = np.zeros((4, 2), dtype=np.int64)
        return dict(c3_valid=0, c3_index=0, c3_tag=0, c3_sum=zero,
                    c4_valid=0, c4_index=0, c4_tag=0, c4_sum=zero,
                    acc=zero, words=RESET_PRE_X + RESET_PRE_Y,
                    symbols=(preamble_symbols(RESET_PRE_X), preamble_symbols(RESET_PRE_Y)))

    @staticmethod
    def terms(beat, index, symbols):
        """a, b, c, d of one preamble beat, shape (4, 2)."""
        on_time = beat[:, 0:SAMPLES:2]  # (2, 16, 2)
        px = symbols[0][16 * index:16 * index + 16]
        py = symbols[1][16 * index:16 * index + 16]
        out = np.zeros((4, 2), dtype=np.int64)
        for slot, (r, p) in enumerate(((on_time[0], px), (on_time[0], py), (on_time[1], px), (on_time[1], py))):
            out[slot, 0] = np.sum(r[:, 0] * p[:, 0] + r[:, 1] * p[:, 1])
            out[slot, 1] = np.sum(r[:, 1] * p[:, 0] - r[:, 0] * p[:, 1])
        return out

    def complete(self, q):
        """J of a correlation that completes in this cycle, or None."""
        if q["c4_valid"] and q["c4_index"] == 3:
            return q["acc"] + q["c4_sum"], q["c4_tag"]
        return None

    def next(self, q, dist_q, take_words, staged):
        d = dict(q)

        # Copy the preamble at an accepted start in stage B. The start beat itself already
        # correlates with the words it takes.
        symbols = q["symbols"]
        if take_words:
            symbols = (preamble_symbols(staged[:4]), preamble_symbols(staged[4:]))
            d["words"] = staged
            d["symbols"] = symbols

        # run the adder trees
        d["c3_valid"] = dist_q["b_pre"]
        if dist_q["b_pre"]:
            d["c3_index"] = dist_q["b_index"]
            d["c3_tag"] = dist_q["b_tag"]
            d["c3_sum"] = self.terms(dist_q["b_beat"], dist_q["b_index"], symbols)
        d["c4_valid"] = q["c3_valid"]
        if q["c3_valid"]:
            d["c4_index"], d["c4_tag"], d["c4_sum"] = q["c3_index"], q["c3_tag"], q["c3_sum"]

        # accumulate over the preamble
        if q["c4_valid"]:
            d["acc"] = q["c4_sum"] if q["c4_index"] == 0 else q["acc"] + q["c4_sum"]
        return d


# inverter

class Inverter:
    def reset(self):
        return dict(busy=0, step=0, w=None, singular=0, tag=0)

    def load(self, q):
        return bool(q["busy"] and q["step"] == TRAIN_LOAD_CYCLE)

    def next(self, q, completed):
        d = dict(q)
        if completed is not None:
            j, tag = completed
            w, singular = invert(*(tuple(int(v) for v in j[i]) for i in range(4)))
            d.update(busy=1, step=5, w=w, singular=int(singular), tag=tag)
        elif q["busy"]:
            if q["step"] == TRAIN_LOAD_CYCLE:
                d["busy"] = 0
            else:
                d["step"] = q["step"] + 1
        return d


# LMS engine and broadcast

class LmsEngine:
    def __init__(self, taps, window_delay=LMS_WINDOW_DELAY):
        self.taps = taps
        self.cursor = taps // 2
        self.window_delay = window_delay

    def reset(self):
        zero = np.zeros((4, self.taps, 2), dtype=np.int64)
        return dict(acc=zero, trained=0, load_tag=0, mu=8, bcast=zero, coef_load=0, count=0,
                    pipe=((0, 0, 0),) * 5, l8=(0, 0, 0), err8=np.zeros(4, dtype=np.int64),
                    win8=np.zeros((self.taps, 2, 2), dtype=np.int64))

    def trained_set(self, w):
        acc = np.zeros((4, self.taps, 2), dtype=np.int64)
        for f in range(4):
            acc[f, self.cursor] = w[f]
        return acc

    def update(self, q, lms_en):
        """Accumulators after this cycle's update, or None."""
        valid, _, tag = q["l8"]
        if not (valid and lms_en and q["trained"] and tag == q["load_tag"]):
            return None
        e = 1 - 2 * q["err8"]
        ex, ey = (e[0], e[1]), (e[2], e[3])
        x = q["win8"][:, 0]
        y = q["win8"][:, 1]
        grads = []
        for err, sample in ((ex, x), (ex, y), (ey, x), (ey, y)):
            re_part = err[0] * sample[:, 0] + err[1] * sample[:, 1]
            im_part = err[1] * sample[:, 0] - err[0] * sample[:, 1]
            grads.append(np.stack([re_part, im_part], axis=1))
        # step(g) = sgn(g) * ((|g| * 256) >> mu): the magnitude rounds toward
        # zero, so step(-g) = -step(g)
        grad = np.stack(grads)
        step = np.sign(grad) * ((np.abs(grad) * 256) >> q["mu"])
        return np.clip(q["acc"] - step, -32767, 32767)

    def next(self, q, stage_b, tile_err, history, lms_en, accepted_start, bank_mu, train_w, train_tag):
        d = dict(q)

        # carry payload beats to cycle 8
        pipe = ((stage_b["b_payload"], stage_b["b_pos"], stage_b["b_tag"]),) + q["pipe"][:-1]
        d["pipe"] = pipe
        l7 = q["pipe"][-1]
        d["l8"] = l7
        if l7[0]:
            d["err8"] = tile_err[l7[1]]
            d["win8"] = history[-self.window_delay][l7[1]]

        # load or update the accumulators
        if train_w is not None:
            d["acc"] = self.trained_set(train_w)
            d["trained"] = 1
            d["load_tag"] = train_tag
        else:
            updated = self.update(q, lms_en)
            if updated is not None:
                d["acc"] = updated

        # copy mu at an accepted start
        if accepted_start:
            d["mu"] = bank_mu

        # count and broadcast
        d["count"] = (q["count"] + 1) & 63
        d["coef_load"] = int(train_w is not None or q["count"] == 63)
        if train_w is not None:
            d["bcast"] = coefficient(self.trained_set(train_w))
        elif q["count"] == 63:
            d["bcast"] = coefficient(q["acc"])
        return d


# whole block

class Core:
    """Mothwort-EQ cycle by cycle."""

    def __init__(self, taps, window_delay=LMS_WINDOW_DELAY):
        self.taps = taps
        self.bank = RegisterBank(taps)
        self.dist = Distributor(taps)
        self.tiles = TileArray(taps)
        self.corr = Correlator()
        self.inv = Inverter()
        self.lms = LmsEngine(taps, window_delay)
        self.q = self.reset_state()
        self.q["tiles"]["rst_q"] = 1
        self.history = deque([self.dist.windows(self.q["dist"])] * 6, maxlen=6)
        # Run cycle -1 with idle pins. The bench releases its first reset so that the core leaves
        # reset one cycle before line 0, while the tiles' own reset register still holds.
        self.cycle_number = -1
        self.cycle(0, 0, np.zeros((2, SAMPLES, 2), dtype=np.int64))

    def reset_state(self):
        return dict(bank=self.bank.reset(), dist=self.dist.reset(), tiles=self.tiles.reset(),
                    corr=self.corr.reset(), inv=self.inv.reset(), lms=self.lms.reset())

    def outputs(self):
        t = self.q["tiles"]
        return t["soft"], t["sv"], t["ss"]

    def read(self, addr):
        return self.bank.read(self.q["bank"], self.q["lms"]["trained"], addr)

    def cycle(self, start, valid, beat, rst=False, access=None):
        """One core cycle: returns (soft, soft_valid, soft_start, read data or None)."""
        q = self.q
        soft, soft_valid, soft_start = self.outputs()

        # perform the register access
        read_data = None
        write = None
        if access is not None:
            is_write, addr, data = access
            if is_write:
                write = (addr, data)
            else:
                read_data = self.read(addr)

        # Evaluate this cycle's logic. Beats are classified in stage A, and an accepted start
        # and a payload beat count while they are in stage B.
        beat_class = self.dist.classify(q["dist"])
        accepted_start = q["dist"]["b_start"]
        payload = q["dist"]["b_payload"]
        windows = self.dist.windows(q["dist"])
        self.history.append(windows)
        completed = self.corr.complete(q["corr"])
        train = self.inv.load(q["inv"])
        train_w = q["inv"]["w"] if train else None
        singular_load = int(train and q["inv"]["singular"])

        # compute every next state
        bank_next = self.bank.next(q["bank"], write, accepted_start, payload, singular_load)
        take_words = accepted_start and q["bank"]["pending"]
        dq = q["dist"]
        tq = q["tiles"]
        lq = q["lms"]
        d = dict(
            bank=bank_next,
            dist=self.dist.next(dq, (int(start), int(valid), beat), beat_class),
            corr=self.corr.next(q["corr"], dq, take_words, q["bank"]["staged"]),
            inv=self.inv.next(q["inv"], completed),
            lms=self.lms.next(lq, dq, tq["err"], self.history, q["bank"]["lms_en"], accepted_start,
                              q["bank"]["mu"], train_w, q["inv"]["tag"]),
            tiles=self.tiles.next(tq, windows, dq["b_payload"], dq["b_first"], lq["bcast"],
                                  lq["coef_load"], rst),
        )

        # Reset every core register. The tiles see the reset one cycle later through their own
        # register, so they take one more normal step.
        if rst:
            tiles = d["tiles"]
            d = self.reset_state()
            d["tiles"] = tiles
        self.q = d
        self.cycle_number += 1
        return soft, soft_valid, soft_start, read_data


# whole-run simulation

def simulate(taps, start, valid, beats, reset_cycles=(), writes=None, reads=None,
             window_delay=LMS_WINDOW_DELAY, probe=None):
    """Run a stimulus through the model.

    writes maps a perform cycle to (addr, data); reads maps a cycle to a list of (tag, addr),
    and the values come back as {tag: [values]}. probe(cycle, core) is called after each cycle.
    """
    cycles = len(valid)
    core = Core(taps, window_delay)
    soft = np.zeros((cycles, POSITIONS, 4), dtype=np.int64)
    soft_valid = np.zeros(cycles, dtype=np.int64)
    soft_start = np.zeros(cycles, dtype=np.int64)
    values = {}
    reset_cycles = set(reset_cycles)
    writes = writes or {}
    reads = reads or {}
    for n in range(cycles):
        for tag, addr in reads.get(n, ()):
            values.setdefault(tag, []).append(core.read(addr))
        write = writes.get(n)
        out = core.cycle(int(start[n]), int(valid[n]), beats[n], n in reset_cycles,
                         None if write is None else (True,) + tuple(write))
        soft[n], soft_valid[n], soft_start[n], _ = out
        if probe is not None:
            probe(n, core)
    return soft, soft_valid, soft_start, values


def simulate_tile(taps, lines, rst_n, coef_load, win_start, win_valid, coef, window):
    """Run one tile; coef is (n, 4, TAPS, 2) and window (n, TAPS, 2, 2)."""
    tile = TileArray(taps, 1)
    q = tile.reset()
    soft = np.zeros((lines, 4), dtype=np.int64)
    err = np.zeros((lines, 4), dtype=np.int64)
    soft_valid = np.zeros(lines, dtype=np.int64)
    soft_start = np.zeros(lines, dtype=np.int64)
    for n in range(lines):
        soft[n], err[n] = q["soft"][0], q["err"][0]
        soft_valid[n], soft_start[n] = q["sv"], q["ss"]
        q = tile.next(q, window[n][None], win_valid[n], win_start[n], coef[n], coef_load[n], not rst_n[n])
    return soft, soft_valid, soft_start, err
