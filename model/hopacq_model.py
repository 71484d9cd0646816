import math
import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "hopacq_pkg.sv"

FRAME_LEN = 64
NUM_CHANNELS = 64
NUM_TAPS = 512
PREAMBLE_LEN = 64
NUM_FAMILIES = 4
HOPS_PER_FAMILY = 256
SCORE_MAX = (1 << 26) - 1
RANK_DEPTH = 8
TRACK_DEPTH = 8
MAX_LEAK = 10
RETUNE_QUEUE_DEPTH = 4

# register map
ADDR_CTRL = 0x0004
ADDR_DWELL_LEN = 0x000C
ADDR_LEAK = 0x0010
ADDR_ACCEPT_THR = 0x0014
ADDR_REJECT_THR = 0x0018
ADDR_PARTITION = 0x1000
ADDR_COEF = 0x2000
ADDR_FAMILY = 0x4000

CTRL_CHZ_EN = 1
CTRL_ENG_EN = 2
CTRL_HOLD = 4

REG_PRE_LO = 0
REG_PRE_HI = 1
REG_BIN_STEP = 2
REG_CFAR_SCALE = 3
REG_APPLY = 63
PARTITION_MASKS = (0xFFFFFFFF, 0xFFFFFFFF, 0x3FF, 0xFF)

# samples between a dwell end and any event, so the exact offset never matters
EVENT_GUARD = 128

# A threshold write may instead land inside the sweep of dwell d, which runs
# about 21 to 52 samples after B(d). The sweep keeps the values it started
# with, so the write counts from dwell d + 1 like any event after B(d).
SWEEP_EVENTS = (ADDR_ACCEPT_THR, ADDR_REJECT_THR)
SWEEP_WINDOW = (24, 44)


def read_num_bins(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+NUM_BINS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"NUM_BINS not found in {path}")
    return int(match.group(1))


def round_half_up(x):
    return math.floor(x + 0.5)


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(x, low, high)


def sat16(x):
    return sat(x, 16)


def sat18(x):
    return sat(x, 18)


def satu16(x):
    return np.clip(x, 0, 65535)


def bitrev6(p):
    return int(f"{p:06b}"[::-1], 2)


BITREV = np.array([bitrev6(p) for p in range(64)])


# polyphase filter

def coefficients_from_words(words):
    words = np.asarray(words, dtype=np.int64) & 0xFFFFFFFF
    h = np.zeros(NUM_TAPS, dtype=np.int64)
    for j in range(4):
        for k in range(64):
            word = int(words[64 * j + k])
            low = word & 0xFFFF
            high = word >> 16
            h[64 * (2 * j) + k] = low - 0x10000 if low & 0x8000 else low
            h[64 * (2 * j + 1) + k] = high - 0x10000 if high & 0x8000 else high
    return h


def coefficient_words(h):
    h = np.asarray(h, dtype=np.int64) & 0xFFFF
    words = []
    for j in range(4):
        for k in range(64):
            words.append(int(h[64 * (2 * j) + k]) | int(h[64 * (2 * j + 1) + k]) << 16)
    return words


def pfb(x_re, x_im, h):
    """Branch outputs v, shape (frames, 64), for every complete input frame."""
    frames = len(x_re) // FRAME_LEN
    x_re = np.asarray(x_re[:frames * FRAME_LEN], dtype=np.int64).reshape(frames, FRAME_LEN)
    x_im = np.asarray(x_im[:frames * FRAME_LEN], dtype=np.int64).reshape(frames, FRAME_LEN)
    h = np.asarray(h, dtype=np.int64)
    acc_re = np.zeros((frames, FRAME_LEN), dtype=np.int64)
    acc_im = np.zeros((frames, FRAME_LEN), dtype=np.int64)
    for t in range(8):
        tap = h[64 * t:64 * t + 64]
        acc_re[t:] += tap * x_re[:frames - t]
        acc_im[t:] += tap * x_im[:frames - t]
    return sat16(acc_re >> 11), sat16(acc_im >> 11)


# fft

def twiddle(e):
    angle = 2 * math.pi * (e % 64) / 64
    return round_half_up(16384 * math.cos(angle)), round_half_up(-16384 * math.sin(angle))


TWIDDLE = np.array([twiddle(e) for e in range(64)], dtype=np.int64)


def complex_multiply(ar, ai, exponents):
    wr = TWIDDLE[exponents % 64, 0]
    wi = TWIDDLE[exponents % 64, 1]
    re = sat18((ar * wr - ai * wi + 8192) >> 14)
    im = sat18((ar * wi + ai * wr + 8192) >> 14)
    return re, im


def fft64(d_re, d_im):
    """Radix-2^2 decimation in frequency; returns positions p (bit-reversed channel order)."""
    d_re = np.array(d_re, dtype=np.int64)
    d_im = np.array(d_im, dtype=np.int64)
    batch = d_re.shape[:-1]
    for level in range(3):
        size = 64 >> (2 * level)
        quarter = size // 4
        shape = batch + (64 // size, 4, quarter)
        re = d_re.reshape(shape)
        im = d_im.reshape(shape)
        a_re = [re[..., q, :] for q in range(4)]
        a_im = [im[..., q, :] for q in range(4)]

        b0_re = (a_re[0] + a_re[2]) >> 1
        b0_im = (a_im[0] + a_im[2]) >> 1
        b2_re = (a_re[0] - a_re[2]) >> 1
        b2_im = (a_im[0] - a_im[2]) >> 1
        b1_re = (a_re[1] + a_re[3]) >> 1
        b1_im = (a_im[1] + a_im[3]) >> 1
        b3_re = (a_re[1] - a_re[3]) >> 1
        b3_im = (a_im[1] - a_im[3]) >> 1
        b3_re, b3_im = b3_im, -b3_re

        c_re = [(b0_re + b1_re) >> 1, (b0_re - b1_re) >> 1, (b2_re + b3_re) >> 1, (b2_re - b3_re) >> 1]
        c_im = [(b0_im + b1_im) >> 1, (b0_im - b1_im) >> 1, (b2_im + b3_im) >> 1, (b2_im - b3_im) >> 1]

        if level < 2:
            i = np.arange(quarter)
            scale = 4 ** level
            for q, factor in ((1, 2), (2, 1), (3, 3)):
                c_re[q], c_im[q] = complex_multiply(c_re[q], c_im[q], factor * i * scale)

        d_re = np.stack(c_re, axis=-2).reshape(batch + (64,))
        d_im = np.stack(c_im, axis=-2).reshape(batch + (64,))
    return d_re, d_im


def channelize(x_re, x_im, h):
    """Channel samples after reorder, shape (frames, 64), frames 0 to N div 64 - 1."""
    v_re, v_im = pfb(x_re, x_im, h)
    p_re, p_im = fft64(v_re, v_im)
    channel_re = sat16(p_re[:, BITREV])
    channel_im = sat16(p_im[:, BITREV])
    return channel_re, channel_im


def emitted_frames(num_samples):
    return max(num_samples // FRAME_LEN - 1, 0)


# correlation

def rotation_table():
    cs = [round_half_up(127 * math.cos(2 * math.pi * i / 64)) for i in range(64)]
    sn = [round_half_up(127 * math.sin(2 * math.pi * i / 64)) for i in range(64)]
    return np.array(cs, dtype=np.int64), np.array(sn, dtype=np.int64)


COS_TABLE, SIN_TABLE = rotation_table()


def preamble_signs(pre_lo, pre_hi):
    word = (pre_hi << 32) | pre_lo
    return np.array([-1 if (word >> k) & 1 else 1 for k in range(PREAMBLE_LEN)], dtype=np.int64)


def bin_steps(bin_step, num_bins):
    return [((2 * b + 1 - num_bins) * bin_step) % 1024 for b in range(num_bins)]


def lane_references(pre_lo, pre_hi, bin_step, num_bins):
    """Per-bin tap weights s_k * cs[phi] and s_k * sn[phi], shape (bins, 64)."""
    signs = preamble_signs(pre_lo, pre_hi)
    k = np.arange(PREAMBLE_LEN, dtype=np.int64)
    ref_cs = np.zeros((num_bins, PREAMBLE_LEN), dtype=np.int64)
    ref_sn = np.zeros((num_bins, PREAMBLE_LEN), dtype=np.int64)
    for b, step in enumerate(bin_steps(bin_step, num_bins)):
        phase = ((k * step) % 1024) >> 4
        ref_cs[b] = signs * COS_TABLE[phase]
        ref_sn[b] = signs * SIN_TABLE[phase]
    return ref_cs, ref_sn


def correlate(window_re, window_im, ref_cs, ref_sn):
    """Lane results for windows (..., 64 taps, y[63] newest); returns (..., bins)."""
    c_re = np.einsum("...k,bk->...b", window_re, ref_cs) + np.einsum("...k,bk->...b", window_im, ref_sn)
    c_im = np.einsum("...k,bk->...b", window_im, ref_cs) - np.einsum("...k,bk->...b", window_re, ref_sn)
    return c_re, c_im


def magnitude(c_re, c_im):
    a = np.abs(c_re)
    b = np.abs(c_im)
    return satu16((np.maximum(a, b) + (np.minimum(a, b) >> 1)) >> 12)


def energy_update(energy, y_re, y_im):
    a = (np.abs(y_re) + np.abs(y_im)) >> 1
    return energy - (energy >> 3) + (a >> 3)


def threshold(energy, cfar_scale):
    return satu16((energy * cfar_scale) >> 4)


def excess(mag, thr):
    return np.where(mag > thr, mag - thr, 0)


def counted(position):
    """Whether the correlation of a channel's sample at position 0, 1, ... of its dwell
    enters the dwell energy: only once its window holds no sample of an earlier dwell."""
    return position >= PREAMBLE_LEN - 1


# hypothesis engine

def leak_value(data):
    return min(data & 0xF, MAX_LEAK)


def score_update(scores, channels, metrics, leak):
    updated = scores - (scores >> leak) + metrics[channels]
    return np.minimum(updated, SCORE_MAX)


def rank(updated):
    """Eight largest s' of a sweep, ties in sweep order (a, then f)."""
    families, hops = np.meshgrid(np.arange(NUM_FAMILIES), np.arange(HOPS_PER_FAMILY), indexing="ij")
    order = np.lexsort((families.ravel(), hops.ravel(), -updated.ravel()))[:RANK_DEPTH]
    return [(int(families.ravel()[i]), int(hops.ravel()[i]), int(updated.ravel()[i])) for i in order]


def command_word(family, hop, channels, score):
    next_hop = (hop + 1) % HOPS_PER_FAMILY
    channel = int(channels[family, next_hop])
    return (family << 30) | (next_hop << 22) | (channel << 16) | ((score >> 10) & 0xFFFF)


# retune link

# rt_ready from the cycle in which a command is made up to the next command: high
# throughout, low throughout, high in that cycle only, or low in that cycle only
LINK_READY = "ready"
LINK_HELD = "held"
LINK_PULSE = "pulse"
LINK_RELEASED = "released"

# commands are at least one dwell apart, and the shortest dwell (one frame) is far
# longer than the six cycles in which a held link drains
LINK_GAP = 8 * FRAME_LEN


class RetuneLink:
    def __init__(self, depth=RETUNE_QUEUE_DEPTH):
        self.depth = depth
        self.queue = []
        self.shown = None
        self.drops = 0

    @property
    def idle(self):
        return self.shown is None and not self.queue

    def cycle(self, command=None, ready=True):
        """One clock edge, giving the command taken from the output register or None."""
        taken = self.shown if ready else None
        load = self.shown is None or ready
        pop = load and bool(self.queue)
        evict = command is not None and len(self.queue) == self.depth and not pop

        if load:
            self.shown = self.queue.pop(0) if pop else None
        if evict:
            self.queue.pop(0)
            self.drops += 1
        if command is not None:
            self.queue.append(command)
        return taken


def run_link(words, schedule, gap=LINK_GAP):
    """Commands (index, word) in the order they leave, and RT_DROPS. The link is
    released after the last command."""
    if len(schedule) != len(words):
        raise ValueError(f"{len(schedule)} schedule entries for {len(words)} commands")
    link = RetuneLink()
    left = []

    def step(command, ready):
        taken = link.cycle(command, ready)
        if taken is not None:
            left.append(taken)

    for index, (word, mode) in enumerate(zip(words, schedule)):
        if mode not in (LINK_READY, LINK_HELD, LINK_PULSE, LINK_RELEASED):
            raise ValueError(f"unknown link schedule {mode!r}")
        step((index, word), mode in (LINK_READY, LINK_PULSE))
        for _ in range(gap - 1):
            step(None, mode in (LINK_READY, LINK_RELEASED))

    while not link.idle:
        step(None, True)
    return left, link.drops


@dataclass
class DwellRecord:
    dwell: int
    end_sample: int
    sweep: str
    metrics: np.ndarray
    ranked: list = field(default_factory=list)
    followed: list = field(default_factory=list)
    command: int = None
    updated: np.ndarray = None


@dataclass
class Result:
    commands: list
    scores: np.ndarray
    channels: np.ndarray
    partition: list
    dwells: list
    held: bool
    rt_drops: int

    def family_words(self):
        return [int(self.channels[f, a]) << 26 | int(self.scores[f, a])
                for f in range(NUM_FAMILIES) for a in range(HOPS_PER_FAMILY)]


class Receiver:
    def __init__(self, num_bins=None):
        self.num_bins = read_num_bins() if num_bins is None else num_bins
        self.ctrl = 0
        self.dwell_len = 8
        self.leak = 10
        self.accept_thr = SCORE_MAX
        self.reject_thr = 0
        self.coef = [0] * 256
        self.scores = np.zeros((NUM_FAMILIES, HOPS_PER_FAMILY), dtype=np.int64)
        self.channels = np.zeros((NUM_FAMILIES, HOPS_PER_FAMILY), dtype=np.int64)
        self.shadow = [0, 0, 0, 0]
        self.applied = [0, 0, 0, 0]
        self.followed = [None] * TRACK_DEPTH
        self.skipped = False
        self.retune_queue = []
        self.rt_drops = 0

    @property
    def running(self):
        return bool(self.ctrl & CTRL_CHZ_EN)

    def write(self, addr, data):
        addr &= 0xFFFC
        data &= 0xFFFFFFFF
        if addr == ADDR_CTRL:
            if self.running and (data ^ self.ctrl) & (CTRL_CHZ_EN | CTRL_ENG_EN):
                raise NotImplementedError("CHZ_EN or ENG_EN changed during traffic")
            self.ctrl = data & 7
        elif addr == ADDR_DWELL_LEN:
            if self.running:
                raise NotImplementedError("DWELL_LEN changed during traffic")
            self.dwell_len = data & 0xFFF
        elif addr == ADDR_LEAK:
            self.leak = leak_value(data)
        elif addr == ADDR_ACCEPT_THR:
            self.accept_thr = data & SCORE_MAX
        elif addr == ADDR_REJECT_THR:
            self.reject_thr = data & SCORE_MAX
        elif ADDR_PARTITION <= addr < ADDR_PARTITION + 0x400:
            register = (addr & 0xFF) >> 2
            if register < 4:
                self.shadow[register] = data & PARTITION_MASKS[register]
                if not self.running:
                    self.apply_config()
            elif register == REG_APPLY:
                if self.running:
                    raise NotImplementedError("APPLY during traffic")
                self.apply_config()
        elif ADDR_COEF <= addr < ADDR_COEF + 0x400:
            if not self.running:
                self.coef[(addr - ADDR_COEF) >> 2] = data
        elif ADDR_FAMILY <= addr < ADDR_FAMILY + 0x1000:
            family = (addr - ADDR_FAMILY) >> 10
            hop = ((addr - ADDR_FAMILY) >> 2) & 0xFF
            self.channels[family, hop] = data >> 26
            self.scores[family, hop] = data & SCORE_MAX
        else:
            raise ValueError(f"no model of a write to 0x{addr:04x}")

    def apply_config(self):
        self.applied = list(self.shadow)

    def dwell_end_sample(self, dwell):
        return FRAME_LEN * ((dwell + 1) * max(self.dwell_len, 1) + 2)

    def sweep(self, metrics):
        updated = score_update(self.scores, self.channels, metrics, self.leak)
        ranked = rank(updated)

        matched = set()
        for slot, entry in enumerate(self.followed):
            if entry is None:
                continue
            family, hop = entry
            matched.add(entry)
            if updated[family, hop] < self.reject_thr:
                self.followed[slot] = None
            else:
                self.followed[slot] = (family, (hop + 1) % HOPS_PER_FAMILY)

        self.scores = np.roll(updated, 1, axis=1)

        command = None
        for family, hop, score in ranked:
            if score >= self.accept_thr and (family, hop) not in matched:
                if None in self.followed:
                    slot = self.followed.index(None)
                    self.followed[slot] = (family, (hop + 1) % HOPS_PER_FAMILY)
                    command = command_word(family, hop, self.channels, score)
                break
        return updated, ranked, command

    def clear_sweep(self):
        self.scores[:] = 0
        self.followed = [None] * TRACK_DEPTH

    def push_command(self, word):
        # the link is always ready in the model cases, so the queue drains between dwells,
        # and run_link gives what a held link passes
        if len(self.retune_queue) >= RETUNE_QUEUE_DEPTH:
            self.retune_queue.pop(0)
            self.rt_drops += 1
        self.retune_queue.append(word)

    def dwell_end(self, dwell, metrics, end_sample):
        self.apply_config()
        record = DwellRecord(dwell, end_sample, "none", metrics)
        if not (self.ctrl & CTRL_ENG_EN):
            return record
        if self.ctrl & CTRL_HOLD:
            self.skipped = True
            record.sweep = "skipped"
        elif self.skipped:
            self.skipped = False
            self.clear_sweep()
            record.sweep = "clear"
        else:
            record.sweep = "normal"
            record.updated, record.ranked, record.command = self.sweep(metrics)
            if record.command is not None:
                self.push_command(record.command)
        record.followed = [entry for entry in self.followed if entry is not None]
        self.retune_queue.clear()
        return record

    def run(self, samples, events=()):
        samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
        if not self.running:
            raise ValueError("the channelizer is not started by the setup")
        events = list(events)
        for index, _, _ in events:
            if not 0 <= index < len(samples):
                raise ValueError(f"event at sample {index} outside the run")
        if any(later[0] < earlier[0] for earlier, later in zip(events, events[1:])):
            raise ValueError("events out of sample order")

        h = coefficients_from_words(self.coef)
        y_re, y_im = channelize(samples[:, 0], samples[:, 1], h)
        frames = emitted_frames(len(samples))
        dwell_len = max(self.dwell_len, 1)
        dwells = frames // dwell_len

        for index, addr, _ in events:
            for dwell in range(dwells):
                offset = index - self.dwell_end_sample(dwell)
                in_sweep = addr in SWEEP_EVENTS and SWEEP_WINDOW[0] <= offset <= SWEEP_WINDOW[1]
                if abs(offset) < EVENT_GUARD and not in_sweep:
                    raise ValueError(f"event at sample {index} too close to the end of dwell {dwell}")

        history_re = np.concatenate([np.zeros((PREAMBLE_LEN - 1, NUM_CHANNELS), dtype=np.int64), y_re[:frames]])
        history_im = np.concatenate([np.zeros((PREAMBLE_LEN - 1, NUM_CHANNELS), dtype=np.int64), y_im[:frames]])
        energy = np.zeros(NUM_CHANNELS, dtype=np.int64)
        records = []
        commands = []
        pending = 0

        for dwell in range(dwells):
            pre_lo, pre_hi, bin_step, cfar_scale = self.applied
            ref_cs, ref_sn = lane_references(pre_lo, pre_hi, bin_step, self.num_bins)
            dwell_energy = np.zeros((NUM_CHANNELS, self.num_bins), dtype=np.int64)

            for frame in range(dwell * dwell_len, (dwell + 1) * dwell_len):
                energy = energy_update(energy, y_re[frame], y_im[frame])
                window_re = history_re[frame:frame + PREAMBLE_LEN].T
                window_im = history_im[frame:frame + PREAMBLE_LEN].T
                if not counted(frame - dwell * dwell_len):
                    continue
                c_re, c_im = correlate(window_re, window_im, ref_cs, ref_sn)
                mag = magnitude(c_re, c_im)
                thr = threshold(energy, cfar_scale)[:, None]
                dwell_energy = satu16(dwell_energy + excess(mag, thr))

            metrics = dwell_energy.max(axis=1)

            end_sample = self.dwell_end_sample(dwell)
            while pending < len(events) and events[pending][0] < end_sample:
                self.write(events[pending][1], events[pending][2])
                pending += 1

            record = self.dwell_end(dwell, metrics, end_sample)
            records.append(record)
            if record.command is not None:
                commands.append((dwell, record.command))

        for _, addr, data in events[pending:]:
            self.write(addr, data)

        held = bool(records) and records[-1].sweep == "skipped"
        return Result(commands, self.scores.copy(), self.channels.copy(), list(self.applied),
                      records, held, self.rt_drops)
