#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases from the reference model."""

import argparse
import sys
import time
import unittest.mock
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hopacq_model as model  # noqa: E402

CASES_DIR = model.ROOT / "tests" / "cases"
TRACE_DIR = model.ROOT / "build" / "model"

FILTER_GAIN = 8
FILTER_CUTOFF = 1.1 / 128
FILTER_BETA = 8.0

# channel frame m carries the input samples 64(m-4)+32 to 64(m-3)+31 through the filter delay
SYMBOL_OFFSET = 224

# core cycles per AXI4-Lite access, only for the printed run-time estimate
CYCLES_PER_ACCESS = 16

FULL_RUN = model.CTRL_CHZ_EN | model.CTRL_ENG_EN

# channels 16p to 16p + 15 are reported by partition p
PARTITION_CHANNELS = 16


def prototype_filter():
    n = np.arange(model.NUM_TAPS) - (model.NUM_TAPS - 1) / 2
    lowpass = 2 * FILTER_CUTOFF * np.sinc(2 * FILTER_CUTOFF * n) * np.kaiser(model.NUM_TAPS, FILTER_BETA)
    lowpass = np.round(lowpass / lowpass.sum() * FILTER_GAIN * 2 ** 17).astype(np.int64)
    # branch k pairs h[64t + k] with x[n - 64t], so each block of 64 is loaded reversed
    # to give the response of the linear-phase lowpass
    return lowpass.reshape(8, 64)[:, ::-1].ravel()


def pass_filter():
    """Coefficients that pass the input unchanged: h[k] = 2048 for k = 0..63, every other tap 0."""
    h = np.zeros(model.NUM_TAPS, dtype=np.int64)
    h[:model.FRAME_LEN] = 2048
    return h


def family_tables(rng):
    tables = np.zeros((model.NUM_FAMILIES, model.HOPS_PER_FAMILY), dtype=np.int64)
    for family in range(model.NUM_FAMILIES):
        while True:
            sequence = rng.permutation(np.tile(np.arange(model.NUM_CHANNELS), 4))
            if np.all(sequence != np.roll(sequence, 1)):
                break
        tables[family] = sequence
    return tables


def preamble_words(rng, burst_len):
    """Random preamble whose last burst_len symbols match no other stretch of it well."""
    best = None
    for _ in range(500):
        bits = rng.randint(0, 2, model.PREAMBLE_LEN)
        signs = 1 - 2 * bits
        tail = signs[-burst_len:]
        sidelobe = max(abs(int(np.dot(tail, signs[p:p + burst_len])))
                       for p in range(model.PREAMBLE_LEN - burst_len))
        if best is None or sidelobe < best[0]:
            best = (sidelobe, bits)
    word = sum(int(bit) << k for k, bit in enumerate(best[1]))
    return word & 0xFFFFFFFF, word >> 32


@dataclass
class Node:
    name: str
    family: int
    first_hop: int
    amplitude: float
    offset: float
    carrier_phase: float
    silent: tuple = ()

    def hop(self, dwell):
        return (self.first_hop + dwell) % model.HOPS_PER_FAMILY

    def label(self, family, hop, dwell):
        if family != self.family:
            return None
        lag = (self.hop(dwell) - hop) % model.HOPS_PER_FAMILY
        return lag if lag < 4 else None


def node_signal(node, tables, signs, dwell_len, count):
    n = np.arange(count)
    frame = (n + SYMBOL_OFFSET) // model.FRAME_LEN
    dwell = frame // dwell_len
    channel = tables[node.family, (node.first_hop + dwell) % model.HOPS_PER_FAMILY]
    frequency = (channel + node.offset) / model.FRAME_LEN
    phase = 2 * np.pi * np.cumsum(frequency) + node.carrier_phase
    # every hop carries the last dwell_len symbols of the preamble, so the window of the
    # channel closes on them at the last frame of the dwell
    symbol = signs[model.PREAMBLE_LEN - dwell_len + frame % dwell_len]
    active = ~np.isin(dwell, node.silent)
    return node.amplitude * symbol * active * np.exp(1j * phase)


def tone(amplitude, channel, count, phase=0.0):
    n = np.arange(count)
    return amplitude * np.exp(1j * (2 * np.pi * channel * n / model.FRAME_LEN + phase))


def noise(rng, sigma, count):
    return sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def quantize(signal):
    re = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    im = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return np.stack([re, im], axis=1)


def num_samples(dwell_len, dwells):
    return model.FRAME_LEN * (dwell_len * dwells + 1)


def in_dwell(dwell, dwell_len, before_end=None):
    """Sample index inside dwell d, by default halfway between two dwell ends."""
    if before_end is None:
        before_end = model.FRAME_LEN * dwell_len // 2
    return model.FRAME_LEN * ((dwell + 1) * dwell_len + 2) - before_end


def in_sweep(dwell, dwell_len):
    """Sample in the middle of the window in which the sweep of dwell d runs."""
    return model.FRAME_LEN * ((dwell + 1) * dwell_len + 2) + sum(model.SWEEP_WINDOW) // 2


def partition_write(register, value):
    return model.ADDR_PARTITION + 4 * register, value


def family_write(family, hop, channel, score):
    return model.ADDR_FAMILY + 0x400 * family + 4 * hop, channel << 26 | score


def setup_writes(h, tables, config, leak, accept, reject, dwell_len, families=range(model.NUM_FAMILIES)):
    writes = []
    for w, word in enumerate(model.coefficient_words(h)):
        writes.append((model.ADDR_COEF + 4 * w, word))
    for f in families:
        for a in range(model.HOPS_PER_FAMILY):
            writes.append(family_write(f, a, int(tables[f, a]), 0))
    for r, value in enumerate(config):
        writes.append(partition_write(r, value))
    writes.append((model.ADDR_LEAK, leak))
    writes.append((model.ADDR_ACCEPT_THR, accept))
    writes.append((model.ADDR_REJECT_THR, reject))
    writes.append((model.ADDR_DWELL_LEN, dwell_len))
    writes.append((model.ADDR_CTRL, FULL_RUN))
    return writes


def replace_write(writes, addr, data):
    return [(a, data if a == addr else d) for a, d in writes]


@dataclass
class Case:
    name: str
    dwell_len: int
    dwells: int
    samples: np.ndarray
    setup: list
    events: list = field(default_factory=list)
    nodes: list = field(default_factory=list)
    result: object = None

    def run(self, num_bins):
        receiver = model.Receiver(num_bins)
        for addr, data in self.setup:
            receiver.write(addr, data)
        self.result = receiver.run(self.samples, self.events)
        return self.result

    def label(self, family, hop, dwell):
        for node in self.nodes:
            lag = node.label(family, hop, dwell)
            if lag is not None:
                return node.name if lag == 0 else f"{node.name}-{lag}"
        return "-"

    def command_labels(self):
        labels = []
        for dwell, word in self.result.commands:
            family = word >> 30
            hop = ((word >> 22) - 1) & 0xFF
            labels.append(f"{dwell}:{self.label(family, hop, dwell)}")
        return labels


def probe(case, num_bins, accept=model.SCORE_MAX, reject=0):
    case.setup = replace_write(case.setup, model.ADDR_ACCEPT_THR, accept)
    case.setup = replace_write(case.setup, model.ADDR_REJECT_THR, reject)
    return case.run(num_bins)


def node_scores(case, record):
    return {node.name: int(record.updated[node.family, node.hop(record.dwell)]) for node in case.nodes}


def best_other_score(case, record, preloaded=()):
    mask = np.ones(record.updated.shape, dtype=bool)
    for node in case.nodes:
        mask[node.family, node.hop(record.dwell)] = False
    for family, hop, _ in preloaded:
        mask[family, (hop + record.dwell) % model.HOPS_PER_FAMILY] = False
    return int(record.updated[mask].max())


def swept(result):
    return [record for record in result.dwells if record.sweep == "normal"]


# cases

def workload(num_bins):
    rng = np.random.RandomState(7)
    dwell_len, dwells = 32, 6
    count = num_samples(dwell_len, dwells)
    tables = family_tables(rng)
    pre_lo, pre_hi = preamble_words(rng, dwell_len)
    signs = model.preamble_signs(pre_lo, pre_hi)
    nodes = [Node("A", 0, 37, 100.0, 0.003, 0.3), Node("B", 2, 200, 100.0, -0.003, 1.1)]
    signal = sum(node_signal(node, tables, signs, dwell_len, count) for node in nodes)
    samples = quantize(signal + noise(rng, 300.0, count))
    setup = setup_writes(prototype_filter(), tables, [pre_lo, pre_hi, 2, 16], 3, 0, 0, dwell_len)
    events = [(in_dwell(dwells - 1, dwell_len), model.ADDR_CTRL, FULL_RUN | model.CTRL_HOLD)]
    case = Case("workload", dwell_len, dwells, samples, setup, events, nodes)

    # accept above every hypothesis that does not follow a node, so only the nodes are commanded
    result = probe(case, num_bins)
    records = swept(result)
    false_peak = max(best_other_score(case, record) for record in records)
    node_peak = min(max(node_scores(case, record)[node.name] for record in records) for node in nodes)
    if node_peak <= false_peak:
        raise RuntimeError(f"workload: nodes peak at {node_peak}, other hypotheses at {false_peak}")
    accept = (false_peak + node_peak) // 2
    probe(case, num_bins, accept, accept // 4)
    if sorted(label.split(":")[1] for label in case.command_labels()) != ["A", "B"]:
        raise RuntimeError(f"workload: commands {case.command_labels()}")
    return case


def multi_node(num_bins):
    rng = np.random.RandomState(33)
    dwell_len, dwells = 32, 6
    count = num_samples(dwell_len, dwells)
    tables = family_tables(rng)
    pre_lo, pre_hi = preamble_words(rng, dwell_len)
    signs = model.preamble_signs(pre_lo, pre_hi)
    nodes = [Node("A", 1, 10, 100.0, 0.002, 2.0), Node("B", 1, 150, 100.0, 0.002, 0.4)]
    signal = sum(node_signal(node, tables, signs, dwell_len, count) for node in nodes)
    samples = quantize(signal + noise(rng, 300.0, count))
    setup = setup_writes(prototype_filter(), tables, [pre_lo, pre_hi, 4, 18], 3, 0, 0, dwell_len)
    events = [(in_dwell(dwells - 1, dwell_len), model.ADDR_CTRL, FULL_RUN | model.CTRL_HOLD)]
    case = Case("multi_node", dwell_len, dwells, samples, setup, events, nodes)

    # both nodes cross the threshold in the same sweep, and nothing else ever does
    result = probe(case, num_bins)
    records = swept(result)
    false_peak = max(best_other_score(case, record) for record in records)
    for index, record in enumerate(records[:-1]):
        both = min(node_scores(case, record).values())
        earlier = max([max(node_scores(case, r).values()) for r in records[:index]], default=0)
        low = max(false_peak, earlier)
        if both > low:
            accept = (low + both) // 2
            break
    else:
        raise RuntimeError("multi_node: the two nodes never cross together")
    result = probe(case, num_bins, accept, accept // 4)
    labels = case.command_labels()
    expected = [{f"{record.dwell}:A", f"{record.dwell + 1}:B"}, {f"{record.dwell}:B", f"{record.dwell + 1}:A"}]
    if set(labels) not in expected or len(labels) != 2:
        raise RuntimeError(f"multi_node: commands {labels}")

    # the node commanded first is still accepted in the next sweep but is followed
    first = labels[0].split(":")[1]
    if node_scores(case, result.dwells[record.dwell + 1])[first] < accept:
        raise RuntimeError("multi_node: the first node is no longer accepted")
    return case


def saturation(num_bins):
    dwell_len, dwells = 4, 26
    count = num_samples(dwell_len, dwells)
    samples = quantize(tone(2047.0, 0, count))
    # families 0 to 2 keep channel 0 from the initialization sweep, family 3 visits the
    # empty channel 32 at every third hop
    tables = np.zeros((model.NUM_FAMILIES, model.HOPS_PER_FAMILY), dtype=np.int64)
    tables[3] = np.where(np.arange(model.HOPS_PER_FAMILY) % 3 == 2, 32, 0)
    setup = setup_writes(prototype_filter(), tables, [0, 0, 0, 0], 1, 120000, 0, dwell_len, families=[3])
    events = [(in_dwell(dwells - 1, dwell_len), model.ADDR_CTRL, FULL_RUN | model.CTRL_HOLD)]
    case = Case("saturation", dwell_len, dwells, samples, setup, events)
    case.run(num_bins)

    fixed_point = 2 * 65535
    if not np.all(case.result.scores[:3] == fixed_point):
        raise RuntimeError("saturation: families 0 to 2 did not reach the fixed point")
    return case


def config_traffic(num_bins):
    rng = np.random.RandomState(1004)
    dwell_len, dwells = 8, 10
    count = num_samples(dwell_len, dwells)
    tables = family_tables(rng)
    pre_lo, pre_hi = preamble_words(rng, dwell_len)
    signs = model.preamble_signs(pre_lo, pre_hi)
    nodes = [Node("A", 3, 90, 500.0, 0.004, 0.7), Node("B", 0, 12, 500.0, -0.004, 2.5)]
    signal = sum(node_signal(node, tables, signs, dwell_len, count) for node in nodes)
    samples = quantize(signal + noise(rng, 100.0, count))

    # start with a wrong preamble and a scale that hides every correlation
    wrong_lo, wrong_hi = ~pre_lo & 0xFFFFFFFF, pre_hi ^ 0x5A5A5A5A
    setup = setup_writes(prototype_filter(), tables, [wrong_lo, wrong_hi, 12, 255], 4, model.SCORE_MAX, 0, dwell_len)
    events = [
        (in_dwell(1, dwell_len), *partition_write(model.REG_CFAR_SCALE, 0xFFFFFF0C)),
        (in_dwell(3, dwell_len, 380), *partition_write(model.REG_PRE_LO, pre_lo)),
        (in_dwell(3, dwell_len, 140), *partition_write(model.REG_PRE_HI, pre_hi)),
        (in_dwell(4, dwell_len), *partition_write(model.REG_BIN_STEP, 0xABCD0006)),
        (in_dwell(4, dwell_len), model.ADDR_ACCEPT_THR, model.SCORE_MAX),
        (in_dwell(5, dwell_len), model.ADDR_LEAK, 15),
        (in_dwell(6, dwell_len), *family_write(2, 77, 45, 3_000_000)),
        (in_dwell(7, dwell_len), model.ADDR_REJECT_THR, 0),
        (in_dwell(8, dwell_len), *partition_write(model.REG_CFAR_SCALE, 10)),
        (in_dwell(9, dwell_len), model.ADDR_CTRL, FULL_RUN | model.CTRL_HOLD),
    ]
    case = Case("config_traffic", dwell_len, dwells, samples, setup, events, nodes)

    # accept exactly at the best score of dwell 5, so that sweep commands on equality
    records = case.run(num_bins).dwells
    if any(np.any(record.updated) for record in records[:2]):
        raise RuntimeError("config_traffic: scores moved before the scale was applied")
    accept = int(records[5].updated.max())
    case.events = replace_event(case.events, model.ADDR_ACCEPT_THR, accept)

    # reject the weakest hypothesis followed into dwell 7
    records = case.run(num_bins).dwells
    followed = [int(records[7].updated[f, a]) for f, a in records[6].followed]
    if not followed:
        raise RuntimeError("config_traffic: nothing followed into dwell 7")
    case.events = replace_event(case.events, model.ADDR_REJECT_THR, min(followed) + 1)
    case.run(num_bins)
    return case


def replace_event(events, addr, data):
    return [(s, a, data if a == addr else d) for s, a, d in events]


def hold_release(num_bins):
    rng = np.random.RandomState(1005)
    dwell_len, dwells = 8, 13
    count = num_samples(dwell_len, dwells)
    tables = family_tables(rng)
    pre_lo, pre_hi = preamble_words(rng, dwell_len)
    signs = model.preamble_signs(pre_lo, pre_hi)
    nodes = [Node("A", 1, 250, 500.0, 0.0, 1.9), Node("B", 3, 64, 500.0, 0.005, 0.2)]
    signal = sum(node_signal(node, tables, signs, dwell_len, count) for node in nodes)
    samples = quantize(signal + noise(rng, 100.0, count))
    setup = setup_writes(prototype_filter(), tables, [pre_lo, pre_hi, 8, 12], 3, model.SCORE_MAX, 0, dwell_len)
    events = [
        (in_dwell(4, dwell_len), model.ADDR_CTRL, FULL_RUN | model.CTRL_HOLD),
        (in_dwell(6, dwell_len), model.ADDR_CTRL, FULL_RUN),
        (in_dwell(dwells - 1, dwell_len), model.ADDR_CTRL, FULL_RUN | model.CTRL_HOLD),
    ]
    case = Case("hold_release", dwell_len, dwells, samples, setup, events, nodes)

    # accept only the best hypothesis of dwell 3 before the hold
    records = probe(case, num_bins).dwells
    accept = records[3].ranked[1][2] + 1
    if records[3].ranked[0][2] < accept or any(r.ranked[0][2] >= accept for r in records[:3]):
        raise RuntimeError("hold_release: no single command before the hold")
    probe(case, num_bins, accept, accept // 2)
    return case


def rank_order(num_bins):
    rng = np.random.RandomState(1006)
    dwell_len, dwells = 4, 12
    count = num_samples(dwell_len, dwells)
    tables = family_tables(rng)
    pre_lo, pre_hi = preamble_words(rng, dwell_len)
    samples = quantize(noise(rng, 100.0, count))

    # eight preloaded hypotheses (family, hop, score) in rank order, where hops near the
    # end of the sweep meet the threshold writes after they have landed
    strong = [(2, 40, 8_000_000), (0, 120, 7_000_000), (3, 249, 6_000_000), (1, 210, 5_000_000),
              (3, 215, 4_000_000), (0, 5, 3_200_000), (1, 90, 2_600_000), (2, 170, 2_000_000)]
    low, high = 1_000_000, 9_000_000
    setup = setup_writes(prototype_filter(), tables, [pre_lo, pre_hi, 4, 10], 10, low, 0, dwell_len)
    for family, hop, score in strong:
        setup = replace_write(setup, *family_write(family, hop, int(tables[family, hop]), score))

    # both threshold writes land during a sweep and count from the next one
    events = [
        (in_sweep(3, dwell_len), model.ADDR_ACCEPT_THR, high),
        (in_sweep(5, dwell_len), model.ADDR_ACCEPT_THR, low),
        (in_dwell(dwells - 1, dwell_len), model.ADDR_CTRL, FULL_RUN | model.CTRL_HOLD),
    ]
    case = Case("rank_order", dwell_len, dwells, samples, setup, events)
    result = case.run(num_bins)

    # one command per dwell, each from the next rank position, none while the high threshold holds
    positions = []
    for dwell, word in result.commands:
        family, hop = word >> 30, ((word >> 22) - 1) & 0xFF
        positions.append((dwell, [(f, a) for f, a, _ in result.dwells[dwell].ranked].index((family, hop))))
    if positions != list(zip([0, 1, 2, 3, 6, 7, 8, 9], range(8))):
        raise RuntimeError(f"rank_order: commands at (dwell, rank) {positions}")
    others = max(best_other_score(case, record, strong) for record in swept(result))
    if others >= low:
        raise RuntimeError(f"rank_order: another hypothesis reaches {others}")

    # taken at once, the writes would change the commands of dwells 3 and 5
    at_once = [(in_dwell(d, dwell_len), a, v) for d, (_, a, v) in zip((3, 5), events)] + events[2:]
    receiver = model.Receiver(num_bins)
    for addr, data in setup:
        receiver.write(addr, data)
    if receiver.run(samples, at_once).commands == result.commands:
        raise RuntimeError("rank_order: the threshold writes change nothing")
    return case


def magnitude_order(num_bins):
    rng = np.random.RandomState(31)
    dwell_len, dwells = 8, 6
    count = num_samples(dwell_len, dwells)
    tables = family_tables(rng)
    pre_lo, pre_hi = preamble_words(rng, dwell_len)
    samples = quantize(noise(rng, 8.0, count))

    # with CFAR_SCALE 0 every magnitude above zero reaches the dwell energy, and the noise
    # keeps the correlation results near 4096, the first step of the magnitude
    setup = setup_writes(prototype_filter(), tables, [pre_lo, pre_hi, 5, 0], 10, model.SCORE_MAX, 0, dwell_len,
                         families=[0])
    events = [(in_dwell(dwells - 1, dwell_len), model.ADDR_CTRL, FULL_RUN | model.CTRL_HOLD)]
    case = Case("magnitude_order", dwell_len, dwells, samples, setup, events)
    words = case.run(num_bins).family_words()

    # the seed is one of the few that give partition 0 a result whose parts differ by less
    # than 32 and whose magnitude, taken in the other order, changes a family-bank word
    def other_order(c_re, c_im):
        a = np.abs(c_re)
        b = np.abs(c_im)
        near = (a != b) & (np.abs(a - b) < 32)
        near[PARTITION_CHANNELS:] = False
        first = np.where(near, np.minimum(a, b), np.maximum(a, b))
        second = np.where(near, np.maximum(a, b), np.minimum(a, b))
        return model.satu16((first + (second >> 1)) >> 12)

    with unittest.mock.patch.object(model, "magnitude", other_order):
        swapped = Case("magnitude_order", dwell_len, dwells, samples, setup, events).run(num_bins).family_words()
    if swapped == words:
        raise RuntimeError("magnitude_order: no magnitude in partition 0 depends on the order of its parts")
    return case


CASES = [workload, saturation, config_traffic, hold_release, multi_node, rank_order, magnitude_order]


# held retune links of the bench

def ready_then_held(count):
    return [model.LINK_READY] + [model.LINK_HELD] * (count - 1)


def held_with_pulse(count):
    # the one ready cycle falls as the first command that finds the queue full is made
    pulse = 1 + model.RETUNE_QUEUE_DEPTH
    if count < pulse + 1:
        raise RuntimeError(f"{count} commands cannot fill the retune queue")
    schedule = [model.LINK_HELD] * count
    schedule[pulse] = model.LINK_PULSE
    return schedule


# fe_spacing holds the link after the first command of saturation, and multi_node holds it
# over all of rank_order
HELD_LINKS = {"saturation": ready_then_held, "rank_order": held_with_pulse}


def link_expectation(case):
    words = [word for _, word in case.result.commands]
    return model.run_link(words, HELD_LINKS[case.name](len(words)))


# case files

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(case, directory):
    directory.mkdir(parents=True, exist_ok=True)
    result = case.result
    samples = [(int(i) & 0xFFF) << 12 | (int(q) & 0xFFF) for i, q in case.samples]
    params = [len(samples), len(case.setup), len(case.events), len(result.commands),
              model.NUM_FAMILIES * model.HOPS_PER_FAMILY, case.dwell_len, 4, 0]
    write_lines(directory / "params.hex", params, 8)
    write_lines(directory / "samples.hex", samples, 6)
    write_lines(directory / "setup.hex", [addr << 32 | data for addr, data in case.setup], 12)
    write_lines(directory / "events.hex", [s << 48 | addr << 32 | data for s, addr, data in case.events], 20)
    write_lines(directory / "retunes.hex", [dwell << 32 | word for dwell, word in result.commands], 12)
    write_lines(directory / "scores.hex", result.family_words(), 8)
    write_lines(directory / "partition.hex", result.partition, 8)
    if case.name in HELD_LINKS:
        left, drops = link_expectation(case)
        lines = [len(left) << 32 | drops] + [index << 32 | word for index, word in left]
        write_lines(directory / "link.hex", lines, 12)


def write_trace(case, directory):
    directory.mkdir(parents=True, exist_ok=True)
    lines = []
    for record in case.result.dwells:
        lines.append(f"dwell {record.dwell} end_sample {record.end_sample} sweep {record.sweep}")
        lines.append("  metrics " + " ".join(f"{int(m):04x}" for m in record.metrics))
        if record.ranked:
            ranked = ", ".join(f"({f},{a},{s:x},{case.label(f, a, record.dwell)})" for f, a, s in record.ranked)
            lines.append(f"  ranked {ranked}")
        lines.append(f"  followed {record.followed}")
        if record.command is not None:
            lines.append(f"  command {record.command:08x}")
    (directory / "trace.txt").write_text("\n".join(lines) + "\n")


def summary(case):
    result = case.result
    cycles = 8 * len(case.samples)
    accesses = len(case.setup) + len(case.events) + model.NUM_FAMILIES * model.HOPS_PER_FAMILY + 4
    nonzero = int(np.count_nonzero(result.scores))
    commands = " ".join(case.command_labels()) or "none"
    return (f"{case.name:15s} dwells {len(result.dwells):2d} (DWELL_LEN {case.dwell_len:2d})  "
            f"samples {len(case.samples):5d}  stream cycles {cycles:6d}  "
            f"with AXI about {cycles + CYCLES_PER_ACCESS * accesses:6d}  "
            f"commands {len(result.commands)} [{commands}]  nonzero scores {nonzero}")


def link_summary(case):
    left, drops = link_expectation(case)
    return f"{'':15s} held link passes commands {' '.join(str(index) for index, _ in left)}, RT_DROPS {drops}"


def check(case):
    result = case.result
    if not result.held:
        raise RuntimeError(f"{case.name}: the schedule is not held at the end")
    if not result.commands and not np.any(result.scores):
        raise RuntimeError(f"{case.name}: no command and every score is zero")
    if result.rt_drops:
        raise RuntimeError(f"{case.name}: commands dropped")
    if case.name in HELD_LINKS and not link_expectation(case)[1]:
        raise RuntimeError(f"{case.name}: the held link drops no command")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--trace", type=Path, nargs="?", const=TRACE_DIR, default=None,
                        help="also write a per-dwell trace of every case")
    parser.add_argument("--num-bins", type=int, default=None, help="override NUM_BINS from the package")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    args = parser.parse_args()

    num_bins = model.read_num_bins() if args.num_bins is None else args.num_bins
    start = time.monotonic()
    print(f"NUM_BINS {num_bins}")
    for build in CASES:
        if args.cases and build.__name__ not in args.cases:
            continue
        case = build(num_bins)
        check(case)
        write_case(case, args.out / case.name)
        if args.trace:
            write_trace(case, args.trace / case.name)
        print(summary(case))
        if case.name in HELD_LINKS:
            print(link_summary(case))
    print(f"generated in {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
