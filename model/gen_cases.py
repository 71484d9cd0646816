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

# channel frame m carries the input samples 64(m-4)+32 to 64(m-3)+31 through the prototype filter
FILTER_DELAY = 224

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


def preamble_words(rng):
    """Random preamble whose shifted copies match it least, out of 500 draws."""
    best = None
    for _ in range(500):
        bits = rng.randint(0, 2, model.PREAMBLE_LEN)
        signs = 1 - 2 * bits
        sidelobe = max(abs(int(np.dot(signs[p:], signs[:-p]))) for p in range(1, model.PREAMBLE_LEN))
        if best is None or sidelobe < best[0]:
            best = (sidelobe, bits)
    return bits_to_words(best[1])


def random_preamble(rng):
    return bits_to_words(rng.randint(0, 2, model.PREAMBLE_LEN))


def bits_to_words(bits):
    word = sum(int(bit) << k for k, bit in enumerate(bits))
    return word & 0xFFFFFFFF, word >> 32


@dataclass
class Node:
    name: str
    family: int
    first_hop: int
    amplitude: float
    offset: float = 0.0
    carrier_phase: float = 0.0

    def hop(self, dwell):
        return (self.first_hop + dwell) % model.HOPS_PER_FAMILY

    def label(self, family, hop, dwell):
        if family != self.family:
            return None
        lag = (self.hop(dwell) - hop) % model.HOPS_PER_FAMILY
        return lag if lag < 4 else None


def node_signal(node, tables, signs, dwell_len, count, rng, delay=0):
    """A node that sends the 64 preamble symbols at the start of every hop and random symbols
    for the rest of it, one symbol per channel frame. Channel frame m carries the input
    samples from 64m - delay on."""
    n = np.arange(count)
    frame = (n + delay) // model.FRAME_LEN
    position = frame % dwell_len
    channel = tables[node.family, (node.first_hop + frame // dwell_len) % model.HOPS_PER_FAMILY]
    tail = 1 - 2 * rng.randint(0, 2, frame[-1] + 1)
    symbol = np.where(position < model.PREAMBLE_LEN, signs[np.minimum(position, model.PREAMBLE_LEN - 1)], tail[frame])
    phase = 2 * np.pi * (channel + node.offset) * n / model.FRAME_LEN + node.carrier_phase
    return node.amplitude * symbol * np.exp(1j * phase)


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
    # every node is commanded exactly once, with its next hop, and nothing else is
    tracked: bool = False

    def simulate(self, num_bins):
        receiver = model.Receiver(num_bins)
        for addr, data in self.setup:
            receiver.write(addr, data)
        return receiver.run(self.samples, self.events)

    def run(self, num_bins):
        self.result = self.simulate(num_bins)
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


def node_faults(case, result):
    """Commands that name no node's next hop and its channel, and nodes not commanded once."""
    faults = []
    counts = {node.name: 0 for node in case.nodes}
    for dwell, word in result.commands:
        family, hop, channel = word >> 30, (word >> 22) & 0xFF, (word >> 16) & 0x3F
        nodes = [node for node in case.nodes if node.family == family and node.hop(dwell + 1) == hop]
        if not nodes or channel != result.channels[family, hop]:
            faults.append(f"dwell {dwell} commands family {family} hop {hop} channel {channel}")
        else:
            counts[nodes[0].name] += 1
    faults += [f"node {name} commanded {count} times" for name, count in counts.items() if count != 1]
    return faults


def release_1_5(case, num_bins):
    """The case under the rule of release 1.5, where every correlation of a dwell counts."""
    with unittest.mock.patch.object(model, "counted", lambda position: True):
        return case.simulate(num_bins)


def replace_event(events, addr, data):
    return [(s, a, data if a == addr else d) for s, a, d in events]


# cases

def workload(num_bins):
    rng = np.random.RandomState(7)
    dwell_len, dwells = 64, 3
    count = num_samples(dwell_len, dwells)
    tables = family_tables(rng)
    pre_lo, pre_hi = preamble_words(rng)
    signs = model.preamble_signs(pre_lo, pre_hi)
    nodes = [Node("A", 1, 10, 100.0, 0.003, 0.3), Node("B", 1, 150, 100.0, -0.003, 1.1)]
    signal = sum(node_signal(node, tables, signs, dwell_len, count, rng, FILTER_DELAY) for node in nodes)
    samples = quantize(signal + noise(rng, 300.0, count))
    setup = setup_writes(prototype_filter(), tables, [pre_lo, pre_hi, 2, 16], 3, 0, 0, dwell_len)
    events = [(in_dwell(dwells - 1, dwell_len), model.ADDR_CTRL, FULL_RUN | model.CTRL_HOLD)]
    case = Case("workload", dwell_len, dwells, samples, setup, events, nodes, tracked=True)

    # Both nodes start with the threshold as their score, so their first metric takes both over
    # it in dwell 0, which no other hypothesis reaches in any dwell.
    records = swept(probe(case, num_bins))
    false_peak = max(best_other_score(case, record) for record in records)
    first_metric = min(node_scores(case, records[0]).values())
    accept = 2 * false_peak
    if first_metric < accept >> 3:
        raise RuntimeError(f"workload: a node's first metric {first_metric} does not make up the leak of {accept}")
    for node in nodes:
        case.setup = replace_write(case.setup, *family_write(node.family, node.first_hop,
                                                             int(tables[node.family, node.first_hop]), accept))
    result = probe(case, num_bins, accept, accept // 4)
    labels = case.command_labels()
    if sorted(labels) not in (["0:A", "1:B"], ["0:B", "1:A"]):
        raise RuntimeError(f"workload: commands {labels}")

    # the node commanded first is still accepted in the next sweep but is followed
    first = labels[0].split(":")[1]
    if node_scores(case, result.dwells[1])[first] < accept:
        raise RuntimeError("workload: the first node is no longer accepted")
    return case


def hopping_case(name, seed, nodes, dwell_len, dwells, cfar_scale, accept_factor, num_bins):
    """Nodes that hop without noise through the filter that passes the input unchanged, four
    family banks of random channels and a random preamble, with ACCEPT_THR written after the
    first sweep as a multiple of the largest score that the sweep left."""
    rng = np.random.RandomState(seed)
    tables = family_tables(rng)
    pre_lo, pre_hi = random_preamble(rng)
    bin_step = int(rng.randint(0, 8))
    signs = model.preamble_signs(pre_lo, pre_hi)
    count = num_samples(dwell_len, dwells)
    samples = quantize(sum(node_signal(node, tables, signs, dwell_len, count, rng) for node in nodes))
    setup = setup_writes(pass_filter(), tables, [pre_lo, pre_hi, bin_step, cfar_scale], 10, model.SCORE_MAX, 0,
                         dwell_len)
    events = [(in_dwell(1, dwell_len), model.ADDR_ACCEPT_THR, model.SCORE_MAX),
              (in_dwell(dwells - 1, dwell_len), model.ADDR_CTRL, FULL_RUN | model.CTRL_HOLD)]
    case = Case(name, dwell_len, dwells, samples, setup, events, nodes, tracked=True)

    largest = int(case.run(num_bins).dwells[0].updated.max())
    case.events = replace_event(case.events, model.ADDR_ACCEPT_THR, int(accept_factor * largest))
    faults = node_faults(case, case.run(num_bins))
    if faults:
        raise RuntimeError(f"{name}: {'; '.join(faults)}")
    if not node_faults(case, release_1_5(case, num_bins)):
        raise RuntimeError(f"{name}: the rule of release 1.5 also commands every node once with its next hop")
    return case


def multi_node(num_bins):
    # The smallest dwell that gives a metric, with the threshold on. Node A's carrier lies
    # 10/1024 of a channel high, on bin 2 of the BIN_STEP that the seed draws (5), so an outer
    # lane carries its peak.
    nodes = [Node("A", 0, 20, 1100.0, 10 / 1024), Node("B", 2, 150, 800.0)]
    case = hopping_case("multi_node", 26, nodes, 64, 4, 16, 1.6, num_bins)
    if dict(case.setup)[partition_write(model.REG_BIN_STEP, 0)[0]] != 5:
        raise RuntimeError("multi_node: the seed no longer draws BIN_STEP 5")
    return case


def hopping(num_bins):
    return hopping_case("hopping", 23, [Node("A", 3, 68, 1100.0)], 96, 5, 0, 3.5, num_bins)


def hopping_cfar(num_bins):
    return hopping_case("hopping_cfar", 5, [Node("A", 1, 1, 1100.0)], 96, 5, 16, 3.5, num_bins)


def saturation(num_bins):
    # three counted correlations of a full-scale tone fill the dwell energy
    dwell_len, dwells = model.PREAMBLE_LEN + 2, 2
    count = num_samples(dwell_len, dwells)
    samples = quantize(tone(2047.0, 0, count))

    # families 0 to 2 keep channel 0 and start at or one below the fixed point of LEAK 1,
    # which one sweep of the full-scale metric gives them all; family 3 visits the empty
    # channel 32 at every third hop
    fixed_point = 2 * 65535
    tables = np.zeros((model.NUM_FAMILIES, model.HOPS_PER_FAMILY), dtype=np.int64)
    tables[3] = np.where(np.arange(model.HOPS_PER_FAMILY) % 3 == 2, 32, 0)
    setup = setup_writes(prototype_filter(), tables, [0, 0, 0, 0], 1, 120000, 0, dwell_len)
    for family in range(3):
        for hop in range(model.HOPS_PER_FAMILY):
            setup = replace_write(setup, *family_write(family, hop, 0, fixed_point - hop % 2))
    events = [(in_dwell(dwells - 1, dwell_len), model.ADDR_CTRL, FULL_RUN | model.CTRL_HOLD)]
    case = Case("saturation", dwell_len, dwells, samples, setup, events)
    result = case.run(num_bins)

    if any(record.metrics[0] != 65535 for record in swept(result)):
        raise RuntimeError("saturation: the metric of channel 0 is not full scale")
    if not np.all(result.scores[:3] == fixed_point):
        raise RuntimeError("saturation: families 0 to 2 did not reach the fixed point")
    # of the 768 equal scores, the first in sweep order is commanded
    if [word >> 22 for _, word in result.commands] != [1]:
        raise RuntimeError("saturation: equal scores are not commanded in sweep order")
    return case


def config_traffic(num_bins):
    rng = np.random.RandomState(1004)
    dwell_len, dwells = 64, 4
    count = num_samples(dwell_len, dwells)
    tables = family_tables(rng)
    pre_lo, pre_hi = preamble_words(rng)
    signs = model.preamble_signs(pre_lo, pre_hi)
    nodes = [Node("A", 3, 90, 500.0, 0.004, 0.7), Node("B", 0, 12, 500.0, -0.004, 2.5)]
    signal = sum(node_signal(node, tables, signs, dwell_len, count, rng, FILTER_DELAY) for node in nodes)
    samples = quantize(signal + noise(rng, 100.0, count))

    # start with a wrong preamble and a scale that hides every correlation
    wrong_lo, wrong_hi = ~pre_lo & 0xFFFFFFFF, pre_hi ^ 0x5A5A5A5A
    setup = setup_writes(prototype_filter(), tables, [wrong_lo, wrong_hi, 12, 255], 4, model.SCORE_MAX, 0, dwell_len)
    events = [
        (in_dwell(0, dwell_len, 3000), *partition_write(model.REG_CFAR_SCALE, 0xFFFFFF0C)),
        (in_dwell(0, dwell_len, 1500), *partition_write(model.REG_PRE_LO, pre_lo)),
        (in_dwell(0, dwell_len, 900), *partition_write(model.REG_PRE_HI, pre_hi)),
        (in_dwell(0, dwell_len, 600), *partition_write(model.REG_BIN_STEP, 0xABCD0006)),
        (in_dwell(0, dwell_len, 300), model.ADDR_ACCEPT_THR, model.SCORE_MAX),
        (in_dwell(2, dwell_len, 3000), model.ADDR_LEAK, 15),
        (in_dwell(2, dwell_len, 2000), *family_write(2, 77, 45, 3_000_000)),
        (in_dwell(2, dwell_len, 1000), model.ADDR_REJECT_THR, 0),
        (in_dwell(2, dwell_len, 500), *partition_write(model.REG_CFAR_SCALE, 10)),
        (in_dwell(3, dwell_len), model.ADDR_CTRL, FULL_RUN | model.CTRL_HOLD),
    ]
    case = Case("config_traffic", dwell_len, dwells, samples, setup, events, nodes)

    # accept exactly at the best score of dwell 1, so that sweep commands on equality
    records = case.run(num_bins).dwells
    if np.any(records[0].updated):
        raise RuntimeError("config_traffic: scores moved before the scale was applied")
    accept = int(records[1].updated.max())
    case.events = replace_event(case.events, model.ADDR_ACCEPT_THR, accept)

    # reject the hypothesis followed into dwell 2
    records = case.run(num_bins).dwells
    followed = [int(records[2].updated[f, a]) for f, a in records[1].followed]
    if len(followed) != 1 or records[1].command is None:
        raise RuntimeError("config_traffic: dwell 1 commands no single hypothesis")
    case.events = replace_event(case.events, model.ADDR_REJECT_THR, followed[0] + 1)
    records = case.run(num_bins).dwells
    if records[2].followed != [(2, 78)] or records[2].command is None or (records[2].command >> 22) != 2 << 8 | 78:
        raise RuntimeError(f"config_traffic: dwell 2 commands {records[2].command} and follows {records[2].followed}")
    return case


def hold_release(num_bins):
    rng = np.random.RandomState(1005)
    dwell_len, dwells = 4, 12
    count = num_samples(dwell_len, dwells)
    tables = family_tables(rng)
    pre_lo, pre_hi = preamble_words(rng)
    samples = quantize(noise(rng, 100.0, count))

    # Dwells of four frames give no metric, so only the scores written over AXI4-Lite are
    # accepted: four in the setup, and four more after the clear sweep.
    before = [(0, 30, 5_000_000), (2, 100, 4_000_000), (1, 7, 3_000_000), (3, 200, 2_000_000)]
    after = [(3, 60, 5_000_000), (1, 140, 4_000_000), (0, 220, 3_000_000), (2, 5, 2_000_000)]
    accept = 1_000_000
    setup = setup_writes(prototype_filter(), tables, [pre_lo, pre_hi, 8, 12], 3, accept, accept // 2, dwell_len)
    for family, hop, score in before:
        setup = replace_write(setup, *family_write(family, hop, int(tables[family, hop]), score))
    events = [
        (in_dwell(4, dwell_len), model.ADDR_CTRL, FULL_RUN | model.CTRL_HOLD),
        (in_dwell(6, dwell_len), model.ADDR_CTRL, FULL_RUN),
    ]
    # the clear sweep of dwell 6 has moved every word on by a hop
    events += [(in_dwell(7, dwell_len), *family_write(f, (a + 5) % 256, int(tables[f, (a + 5) % 256]), score))
               for f, a, score in after]
    events.append((in_dwell(dwells - 1, dwell_len), model.ADDR_CTRL, FULL_RUN | model.CTRL_HOLD))
    case = Case("hold_release", dwell_len, dwells, samples, setup, events)
    result = case.run(num_bins)

    sweeps = [record.sweep for record in result.dwells]
    if sweeps != ["normal"] * 4 + ["skipped"] * 2 + ["clear"] + ["normal"] * 4 + ["skipped"]:
        raise RuntimeError(f"hold_release: sweeps {sweeps}")
    if [dwell for dwell, _ in result.commands] != [0, 1, 2, 3, 7, 8, 9, 10]:
        raise RuntimeError(f"hold_release: commands in dwells {[dwell for dwell, _ in result.commands]}")
    if any(np.any(record.metrics) for record in result.dwells):
        raise RuntimeError("hold_release: a dwell of four frames gave a metric")
    return case


def rank_order(num_bins):
    rng = np.random.RandomState(1006)
    dwell_len, dwells = 4, 12
    count = num_samples(dwell_len, dwells)
    tables = family_tables(rng)
    pre_lo, pre_hi = preamble_words(rng)
    samples = quantize(noise(rng, 100.0, count))

    # eight preloaded hypotheses (family, hop, score) in rank order, where hops near the
    # end of the sweep meet the threshold writes after they have landed
    strong = [(2, 40, 8_000_000), (0, 120, 7_000_000), (3, 249, 6_000_000), (1, 210, 5_000_000),
              (3, 215, 4_000_000), (0, 5, 3_200_000), (1, 90, 2_600_000), (2, 170, 2_000_000)]
    low, high = 1_000_000, 9_000_000
    setup = setup_writes(prototype_filter(), tables, [pre_lo, pre_hi, 4, 10], 10, low, 0, dwell_len)
    for family, hop, score in strong:
        setup = replace_write(setup, *family_write(family, hop, int(tables[family, hop]), score))

    # Both threshold writes land during a sweep and count from the next one. A ninth
    # hypothesis, written above all eight once they are followed, is accepted with the
    # followed list full.
    ninth = (1, 30 + 10, 9_500_000)
    events = [
        (in_sweep(3, dwell_len), model.ADDR_ACCEPT_THR, high),
        (in_sweep(5, dwell_len), model.ADDR_ACCEPT_THR, low),
        (in_dwell(10, dwell_len), *family_write(ninth[0], ninth[1], int(tables[ninth[0], ninth[1]]), ninth[2])),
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
    if result.dwells[10].ranked[0][:2] != (ninth[0], ninth[1]) or result.dwells[10].command is not None:
        raise RuntimeError("rank_order: the ninth accepted hypothesis is not the first refused for a full list")
    others = max(best_other_score(case, record, strong) for record in swept(result)[:10])
    if others >= low:
        raise RuntimeError(f"rank_order: another hypothesis reaches {others}")
    if any(np.any(record.metrics) for record in result.dwells):
        raise RuntimeError("rank_order: a dwell of four frames gave a metric")

    # taken at once, the writes would change the commands of dwells 3 and 5
    at_once = [(in_dwell(d, dwell_len), a, v) for d, (_, a, v) in zip((3, 5), events)] + events[2:]
    receiver = model.Receiver(num_bins)
    for addr, data in setup:
        receiver.write(addr, data)
    if receiver.run(samples, at_once).commands == result.commands:
        raise RuntimeError("rank_order: the threshold writes change nothing")
    return case


def magnitude_order(num_bins):
    rng = np.random.RandomState(MAGNITUDE_SEED)
    dwell_len, dwells = 96, 3
    count = num_samples(dwell_len, dwells)
    tables = family_tables(rng)
    pre_lo, pre_hi = preamble_words(rng)
    samples = quantize(noise(rng, 4.0, count))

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
        swapped = case.simulate(num_bins).family_words()
    if swapped == words:
        raise RuntimeError("magnitude_order: no magnitude in partition 0 depends on the order of its parts")
    return case


MAGNITUDE_SEED = 377

CASES = [workload, saturation, config_traffic, hold_release, multi_node, rank_order, magnitude_order, hopping,
         hopping_cfar]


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


# fe_spacing holds the link after the first command of hold_release, and multi_node holds it
# over all of rank_order
HELD_LINKS = {"hold_release": ready_then_held, "rank_order": held_with_pulse}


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
    nodes = case.nodes if case.tracked else []
    params = [len(samples), len(case.setup), len(case.events), len(result.commands),
              model.NUM_FAMILIES * model.HOPS_PER_FAMILY, case.dwell_len, 4, len(nodes)]
    write_lines(directory / "params.hex", params, 8)
    write_lines(directory / "samples.hex", samples, 6)
    write_lines(directory / "setup.hex", [addr << 32 | data for addr, data in case.setup], 12)
    write_lines(directory / "events.hex", [s << 48 | addr << 32 | data for s, addr, data in case.events], 20)
    write_lines(directory / "retunes.hex", [dwell << 32 | word for dwell, word in result.commands], 12)
    write_lines(directory / "scores.hex", result.family_words(), 8)
    write_lines(directory / "partition.hex", result.partition, 8)
    write_lines(directory / "nodes.hex", [node.family << 8 | node.first_hop for node in nodes], 4)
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
    if case.tracked and (not case.nodes or node_faults(case, result)):
        raise RuntimeError(f"{case.name}: the nodes are not each commanded once with their next hop")
    if case.tracked and case.name in HELD_LINKS:
        raise RuntimeError(f"{case.name}: a held link would keep the bench from telling the dwell of a command")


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
