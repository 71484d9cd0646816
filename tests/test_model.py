import math
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import hopacq_model as model  # noqa: E402

# six truncating halvings (3 LSB), two rounded twiddle products (1 LSB) and the
# quantized twiddles at full scale (2.5 LSB)
FFT_TOLERANCE = 6.5


def random_frames(rng, frames, bits=16):
    low, high = -(1 << (bits - 1)), 1 << (bits - 1)
    return rng.integers(low, high, (frames, 64)), rng.integers(low, high, (frames, 64))


def fft_error(d_re, d_im):
    p_re, p_im = model.fft64(d_re, d_im)
    channels = p_re[:, model.BITREV] + 1j * p_im[:, model.BITREV]
    reference = np.fft.fft(d_re + 1j * d_im, axis=1) / 64
    error = channels - reference
    return max(np.abs(error.real).max(), np.abs(error.imag).max())


def pfb_reference(x_re, x_im, h):
    frames = len(x_re) // 64
    v_re = np.zeros((frames, 64), dtype=np.int64)
    v_im = np.zeros((frames, 64), dtype=np.int64)
    for k in range(64):
        acc_re = np.convolve(x_re[k::64][:frames], h[k::64])[:frames]
        acc_im = np.convolve(x_im[k::64][:frames], h[k::64])[:frames]
        v_re[:, k] = np.clip(acc_re // 2048, -32768, 32767)
        v_im[:, k] = np.clip(acc_im // 2048, -32768, 32767)
    return v_re, v_im


def direct_correlation(y_re, y_im, pre_lo, pre_hi, bin_step, num_bins):
    cs = [math.floor(127 * math.cos(2 * math.pi * i / 64) + 0.5) for i in range(64)]
    sn = [math.floor(127 * math.sin(2 * math.pi * i / 64) + 0.5) for i in range(64)]
    word = pre_hi << 32 | pre_lo
    results = []
    for b in range(num_bins):
        step = ((2 * b + 1 - num_bins) * bin_step) % 1024
        c_re = c_im = 0
        for k in range(64):
            s = -1 if word >> k & 1 else 1
            phi = ((k * step) % 1024) >> 4
            yi, yq = int(y_re[k]), int(y_im[k])
            c_re += s * (yi * cs[phi] + yq * sn[phi])
            c_im += s * (yq * cs[phi] - yi * sn[phi])
        results.append((c_re, c_im))
    return results


# fft

def test_fft_matches_numpy():
    rng = np.random.default_rng(1)
    d_re, d_im = random_frames(rng, 2000)
    assert fft_error(d_re, d_im) <= FFT_TOLERANCE


def test_fft_tone_lands_in_its_channel():
    n = np.arange(64)
    for channel in (0, 1, 17, 32, 63):
        d_re = np.round(16000 * np.cos(2 * np.pi * channel * n / 64)).astype(np.int64)[None, :]
        d_im = np.round(16000 * np.sin(2 * np.pi * channel * n / 64)).astype(np.int64)[None, :]
        p_re, p_im = model.fft64(d_re, d_im)
        magnitude = np.abs(p_re[0, model.BITREV] + 1j * p_im[0, model.BITREV])
        assert int(np.argmax(magnitude)) == channel
        assert abs(magnitude[channel] - 16000) <= FFT_TOLERANCE


def test_fft_check_fails_on_wrong_twiddles(monkeypatch):
    rng = np.random.default_rng(2)
    d_re, d_im = random_frames(rng, 50)
    conjugate = model.TWIDDLE * np.array([1, -1])
    monkeypatch.setattr(model, "TWIDDLE", conjugate)
    assert fft_error(d_re, d_im) > FFT_TOLERANCE


def test_fft_check_fails_on_natural_order():
    rng = np.random.default_rng(3)
    d_re, d_im = random_frames(rng, 50)
    p_re, p_im = model.fft64(d_re, d_im)
    reference = np.fft.fft(d_re + 1j * d_im, axis=1) / 64
    assert np.abs(p_re + 1j * p_im - reference).max() > FFT_TOLERANCE


# polyphase filter

def test_pfb_matches_convolve():
    rng = np.random.default_rng(4)
    x_re = rng.integers(-2048, 2048, 64 * 40)
    x_im = rng.integers(-2048, 2048, 64 * 40)
    h = rng.integers(-32768, 32768, 512)
    v_re, v_im = model.pfb(x_re, x_im, h)
    r_re, r_im = pfb_reference(x_re, x_im, h)
    assert np.array_equal(v_re, r_re)
    assert np.array_equal(v_im, r_im)


def test_pfb_check_fails_on_shifted_input():
    rng = np.random.default_rng(5)
    x_re = rng.integers(-2048, 2048, 64 * 20)
    x_im = rng.integers(-2048, 2048, 64 * 20)
    h = gen_cases.prototype_filter()
    v_re, _ = model.pfb(np.roll(x_re, 1), x_im, h)
    r_re, _ = pfb_reference(x_re, x_im, h)
    assert not np.array_equal(v_re, r_re)


def test_coefficient_words_round_trip():
    h = gen_cases.prototype_filter()
    assert np.array_equal(model.coefficients_from_words(model.coefficient_words(h)), h)


def test_channelizer_matches_float_reference():
    rng = np.random.default_rng(6)
    x_re = rng.integers(-1500, 1500, 64 * 30)
    x_im = rng.integers(-1500, 1500, 64 * 30)
    h = gen_cases.prototype_filter()
    y_re, y_im = model.channelize(x_re, x_im, h)

    frames = len(x_re) // 64
    v = np.zeros((frames, 64), dtype=complex)
    for k in range(64):
        v[:, k] = np.convolve((x_re + 1j * x_im)[k::64][:frames], h[k::64])[:frames] / 2048
    reference = np.fft.fft(v, axis=1) / 64
    # one more LSB for the truncation of the branch outputs
    error = y_re + 1j * y_im - reference
    assert max(np.abs(error.real).max(), np.abs(error.imag).max()) <= FFT_TOLERANCE + 1


def test_prototype_response():
    h = gen_cases.prototype_filter()
    n = np.arange(64 * 40)
    gains = []
    for offset in (0.0, 0.5, 1.0, 2.0):
        phase = 2 * np.pi * (5 + offset) * n / 64
        x = np.round(1000 * np.exp(1j * phase))
        y_re, y_im = model.channelize(x.real.astype(np.int64), x.imag.astype(np.int64), h)
        gains.append(np.abs(y_re[20:, 5] + 1j * y_im[20:, 5]).mean() / 1000)
    assert gains[0] == pytest.approx(gen_cases.FILTER_GAIN, rel=0.01)
    assert gains[1] == pytest.approx(gen_cases.FILTER_GAIN / 10 ** (3.5 / 20), rel=0.05)
    assert gains[2] < 0.01 and gains[3] < 0.01


# correlation

def test_correlation_matches_direct_sum():
    rng = np.random.default_rng(7)
    num_bins = model.read_num_bins()
    for _ in range(20):
        y_re, y_im = rng.integers(-32768, 32768, 64), rng.integers(-32768, 32768, 64)
        pre_lo, pre_hi = int(rng.integers(0, 1 << 32)), int(rng.integers(0, 1 << 32))
        bin_step = int(rng.integers(0, 1024))
        ref_cs, ref_sn = model.lane_references(pre_lo, pre_hi, bin_step, num_bins)
        c_re, c_im = model.correlate(y_re, y_im, ref_cs, ref_sn)
        direct = direct_correlation(y_re, y_im, pre_lo, pre_hi, bin_step, num_bins)
        assert [(int(a), int(b)) for a, b in zip(c_re, c_im)] == direct


def test_correlation_near_float_rotation():
    rng = np.random.default_rng(8)
    num_bins = 6
    y = rng.integers(-20000, 20000, 64) + 1j * rng.integers(-20000, 20000, 64)
    pre_lo, pre_hi = 0x12345678, 0x9ABCDEF0
    ref_cs, ref_sn = model.lane_references(pre_lo, pre_hi, 37, num_bins)
    c_re, c_im = model.correlate(y.real.astype(np.int64), y.imag.astype(np.int64), ref_cs, ref_sn)
    signs = model.preamble_signs(pre_lo, pre_hi)
    k = np.arange(64)
    for b, step in enumerate(model.bin_steps(37, num_bins)):
        phase = 2 * np.pi * (((k * step) % 1024) >> 4) / 64
        reference = 127 * np.sum(signs * y * np.exp(-1j * phase))
        # rounding of cs and sn moves each tap by at most 0.71 of its magnitude
        assert abs(c_re[b] + 1j * c_im[b] - reference) <= 0.71 * np.abs(y).sum()


def test_correlation_check_fails_on_flipped_preamble_bit():
    rng = np.random.default_rng(9)
    y_re, y_im = rng.integers(-32768, 32768, 64), rng.integers(-32768, 32768, 64)
    ref_cs, ref_sn = model.lane_references(0xDEADBEEF, 0x01234567, 100, 6)
    c_re, c_im = model.correlate(y_re, y_im, ref_cs, ref_sn)
    direct = direct_correlation(y_re, y_im, 0xDEADBEEF ^ 1, 0x01234567, 100, 6)
    assert [(int(a), int(b)) for a, b in zip(c_re, c_im)] != direct


def test_magnitude_bounds():
    rng = np.random.default_rng(10)
    c_re = rng.integers(-1 << 28, 1 << 28, 10000)
    c_im = rng.integers(-1 << 28, 1 << 28, 10000)
    mag = model.magnitude(c_re, c_im) * 4096.0
    exact = np.abs(c_re + 1j * c_im)
    unsaturated = mag < 65535 * 4096
    assert np.all(mag[unsaturated] >= exact[unsaturated] - 4096)
    assert np.all(mag[unsaturated] <= exact[unsaturated] * 1.119)


def test_energy_threshold_excess():
    energy = np.zeros(1, dtype=np.int64)
    for _ in range(200):
        energy = model.energy_update(energy, np.array([1000]), np.array([-600]))
    assert abs(int(energy[0]) - 800) <= 8
    assert model.threshold(np.array([800]), 24)[0] == 1200
    assert model.threshold(np.array([65535]), 255)[0] == 65535
    assert list(model.excess(np.array([5, 1200, 1201]), np.array([10, 1200, 1200]))) == [0, 0, 1]


# dwell metrics

PRE_LO, PRE_HI = 0x8F3A52C1, 0x1D6E94B7


def lone_preamble(dwell_len, dwells, channel=9, amplitude=1100):
    """Channel samples and per-dwell metrics of a node that sends the preamble once, in
    frames 0 to 63 on one channel, through the filter that passes the input unchanged."""
    signs = model.preamble_signs(PRE_LO, PRE_HI)
    n = np.arange(64 * (dwell_len * dwells + 1))
    frame = n // 64
    symbol = np.where(frame < 64, signs[np.minimum(frame, 63)], 0)
    x = np.round(symbol * amplitude * np.exp(2j * np.pi * channel * n / 64))
    samples = np.stack([x.real, x.imag], axis=1).astype(np.int64)

    receiver = model.Receiver()
    for w, word in enumerate(model.coefficient_words(gen_cases.pass_filter())):
        receiver.write(model.ADDR_COEF + 4 * w, word)
    for register, value in enumerate([PRE_LO, PRE_HI, 0, 0]):
        receiver.write(model.ADDR_PARTITION + 4 * register, value)
    receiver.write(model.ADDR_DWELL_LEN, dwell_len)
    receiver.write(model.ADDR_CTRL, model.CTRL_CHZ_EN)
    metrics = [record.metrics for record in receiver.run(samples).dwells]

    y_re, y_im = model.channelize(samples[:, 0], samples[:, 1], gen_cases.pass_filter())
    return y_re[:, channel], y_im[:, channel], metrics


def window_magnitude(y_re, y_im, last_frame):
    """Largest bin magnitude of the correlation whose newest sample is last_frame."""
    first = last_frame - 63
    window_re = np.concatenate([np.zeros(max(-first, 0), dtype=np.int64), y_re[max(first, 0):last_frame + 1]])
    window_im = np.concatenate([np.zeros(max(-first, 0), dtype=np.int64), y_im[max(first, 0):last_frame + 1]])
    ref_cs, ref_sn = model.lane_references(PRE_LO, PRE_HI, 0, model.read_num_bins())
    c_re, c_im = model.correlate(window_re, window_im, ref_cs, ref_sn)
    return int(model.magnitude(c_re, c_im).max())


def test_metric_holds_only_samples_of_its_dwell():
    y_re, y_im, metrics = lone_preamble(64, 2)
    assert metrics[0][9] == window_magnitude(y_re, y_im, 63) > 2000
    assert not np.any(metrics[1])


def test_metric_counts_from_the_64th_sample_of_the_dwell():
    y_re, y_im, metrics = lone_preamble(70, 1)
    assert metrics[0][9] == sum(window_magnitude(y_re, y_im, frame) for frame in range(63, 70))


def test_dwell_shorter_than_preamble_gives_no_metric():
    _, _, metrics = lone_preamble(63, 3)
    assert not any(np.any(m) for m in metrics)


# hypothesis engine

def engine(num_bins=6):
    receiver = model.Receiver(num_bins)
    receiver.leak = 2
    return receiver


def test_sweep_rotates_scores_to_next_word():
    receiver = engine()
    receiver.channels[:] = np.arange(256) % 64
    receiver.scores[1, 255] = 4000
    metrics = np.arange(64) * 10
    receiver.sweep(metrics)
    assert receiver.scores[1, 0] == 4000 - 1000 + metrics[255 % 64]
    assert receiver.scores[0, 1] == metrics[0]


def test_rank_tie_rule():
    updated = np.zeros((4, 256), dtype=np.int64)
    updated[3, 5] = updated[1, 5] = updated[2, 9] = updated[0, 200] = 7
    updated[2, 100] = 8
    ranked = model.rank(updated)
    assert [(f, a) for f, a, _ in ranked[:5]] == [(2, 100), (1, 5), (3, 5), (2, 9), (0, 200)]
    assert [(f, a) for f, a, _ in ranked[5:]] == [(0, 0), (1, 0), (2, 0)]


def test_followed_node_is_commanded_once():
    receiver = engine()
    receiver.leak = 10
    receiver.accept_thr = 1000
    receiver.channels[:] = 7
    receiver.scores[2, 40] = 5000
    receiver.scores[0, 90] = 4000
    metrics = np.zeros(64, dtype=np.int64)
    commands = []
    for _ in range(4):
        _, _, command = receiver.sweep(metrics)
        commands.append(command)
    assert commands[0] >> 30 == 2 and (commands[0] >> 22) & 0xFF == 41
    assert commands[1] >> 30 == 0 and (commands[1] >> 22) & 0xFF == 92
    assert commands[2:] == [None, None]
    assert sorted(e for e in receiver.followed if e) == [(0, 94), (2, 44)]


def test_full_list_sends_nothing_and_rejected_entries_leave():
    receiver = engine()
    receiver.accept_thr = 100
    receiver.followed = [(0, a) for a in range(8)]
    receiver.scores[1, 20] = 1000
    _, _, command = receiver.sweep(np.zeros(64, dtype=np.int64))
    assert command is None
    assert receiver.followed == [(0, a + 1) for a in range(8)]

    receiver.reject_thr = 50
    _, _, command = receiver.sweep(np.zeros(64, dtype=np.int64))
    assert command is not None and (command >> 22) & 0xFF == 22
    assert receiver.followed == [(1, 22)] + [None] * 7


def test_command_word():
    channels = np.zeros((4, 256), dtype=np.int64)
    channels[3, 0] = 63
    assert model.command_word(3, 255, channels, (1 << 26) - 1) == 0xC03FFFFF


def test_leak_clamp_and_register_masks():
    receiver = model.Receiver(6)
    receiver.write(model.ADDR_LEAK, 15)
    assert receiver.leak == 10
    receiver.write(model.ADDR_LEAK, 3)
    assert receiver.leak == 3
    receiver.write(model.ADDR_PARTITION + 8, 0xFFFFFFFF)
    receiver.write(model.ADDR_PARTITION + 12, 0xFFFFFFFF)
    assert receiver.applied[2:] == [0x3FF, 0xFF]


def test_read_num_bins(tmp_path):
    package = tmp_path / "pkg.sv"
    package.write_text("package p;\n  localparam int NUM_BINS = 4;\nendpackage\n")
    assert model.read_num_bins(package) == 4
    package.write_text("package p;\nendpackage\n")
    with pytest.raises(ValueError):
        model.read_num_bins(package)


# retune link

WORDS = [0x1000 + i for i in range(8)]


def left_indices(schedule, words=WORDS):
    left, drops = model.run_link(words[:len(schedule)], schedule)
    return [index for index, _ in left], drops


def full_link():
    link = model.RetuneLink()
    for word in range(5):
        link.cycle(word, ready=False)
    assert link.shown == 0 and link.queue == [1, 2, 3, 4]
    return link


def test_link_ready_passes_every_command():
    assert left_indices([model.LINK_READY] * 8) == (list(range(8)), 0)


def test_link_command_reaches_output_register_after_two_edges():
    link = model.RetuneLink()
    assert link.cycle(7, ready=True) is None
    assert link.cycle(None, ready=True) is None
    assert link.shown == 7
    assert link.cycle(None, ready=True) == 7
    assert link.idle


def test_link_holds_five_commands():
    assert left_indices([model.LINK_HELD] * 5) == ([0, 1, 2, 3, 4], 0)


def test_link_full_queue_without_pop_evicts_head():
    link = full_link()
    assert link.cycle(5, ready=False) is None
    assert link.shown == 0
    assert link.queue == [2, 3, 4, 5]
    assert link.drops == 1
    assert left_indices([model.LINK_HELD] * 7) == ([0, 3, 4, 5, 6], 2)


def test_link_full_queue_with_pop_in_same_cycle():
    link = full_link()
    assert link.cycle(5, ready=True) == 0
    assert link.shown == 1
    assert link.queue == [2, 3, 4, 5]
    assert link.drops == 0


def test_link_shown_word_stays_while_held():
    link = full_link()
    for word in range(5, 20):
        link.cycle(word, ready=False)
        assert link.shown == 0
    assert link.queue == [16, 17, 18, 19]
    assert link.drops == 15


def test_link_pulse_as_full_queue_takes_command():
    schedule = [model.LINK_HELD] * 5 + [model.LINK_PULSE]
    assert left_indices(schedule) == ([0, 1, 2, 3, 4, 5], 0)
    schedule += [model.LINK_HELD] * 2
    assert left_indices(schedule) == ([0, 1, 4, 5, 6, 7], 2)


def test_link_pulse_one_cycle_late_evicts_first():
    link = full_link()
    link.cycle(5, ready=False)
    assert link.cycle(None, ready=True) == 0
    assert link.shown == 2
    assert link.drops == 1


def test_link_released_after_command():
    schedule = [model.LINK_HELD] * 5 + [model.LINK_RELEASED] + [model.LINK_HELD] * 2
    assert left_indices(schedule) == ([0, 2, 3, 4, 5, 6, 7], 1)


def test_link_schedule_checks():
    with pytest.raises(ValueError):
        model.run_link(WORDS, [model.LINK_HELD] * 7)
    with pytest.raises(ValueError):
        model.run_link(WORDS[:1], ["low"])


def test_held_link_schedules():
    assert gen_cases.ready_then_held(3) == [model.LINK_READY, model.LINK_HELD, model.LINK_HELD]
    schedule = gen_cases.held_with_pulse(8)
    assert schedule.index(model.LINK_PULSE) == model.RETUNE_QUEUE_DEPTH + 1
    assert schedule.count(model.LINK_HELD) == 7
    with pytest.raises(RuntimeError):
        gen_cases.held_with_pulse(5)


# committed cases

CASE_FILES = {"samples.hex": (0, 6), "setup.hex": (1, 12), "events.hex": (2, 20),
              "retunes.hex": (3, 12), "scores.hex": (4, 8), "partition.hex": (6, 8), "nodes.hex": (7, 4)}


@pytest.mark.parametrize("name", [build.__name__ for build in gen_cases.CASES])
def test_case_files_agree_with_params(name):
    folder = gen_cases.CASES_DIR / name
    params = [int(line, 16) for line in (folder / "params.hex").read_text().split()]
    assert len(params) == 8
    for file_name, (index, digits) in CASE_FILES.items():
        lines = (folder / file_name).read_text().split()
        assert len(lines) == params[index], file_name
        assert all(len(line) == digits for line in lines), file_name


@pytest.mark.parametrize("name", sorted(gen_cases.HELD_LINKS))
def test_link_file_agrees_with_retunes(name):
    folder = gen_cases.CASES_DIR / name
    lines = (folder / "link.hex").read_text().split()
    assert all(len(line) == 12 for line in lines)
    values = [int(line, 16) for line in lines]
    count, drops = values[0] >> 32, values[0] & 0xFFFFFFFF
    assert len(values) == count + 1
    commands = [int(line, 16) & 0xFFFFFFFF for line in (folder / "retunes.hex").read_text().split()]
    left = [(value >> 32, value & 0xFFFFFFFF) for value in values[1:]]
    assert all(commands[index] == word for index, word in left)
    assert [index for index, _ in left] == sorted(index for index, _ in left)
    assert count + drops == len(commands)
    assert (left, drops) == model.run_link(commands, gen_cases.HELD_LINKS[name](len(commands)))
