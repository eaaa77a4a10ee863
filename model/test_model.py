#!/usr/bin/env python3
# ==============================================================================
# test_model.py : self-checks of the reference model
# ==============================================================================

import os
import random
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import rtsa_model as model


TABLE = model.twiddle_table()


def tone_block(bin_index, amplitude):
    n = np.arange(model.POINTS)
    z = amplitude * np.exp(2j * np.pi * bin_index * n / model.POINTS)
    return np.stack([np.floor(z.real + 0.5), np.floor(z.imag + 0.5)], axis=1).astype(np.int64)


def natural_order(points):
    points = np.asarray(points)
    return np.array([points[model.BITREV[f], 0] + 1j * points[model.BITREV[f], 1]
                     for f in range(model.POINTS)])


def always_enabled(channel, start):
    return (1, 0, 0)


def run_channel(signal, length, taper=96, track=None, hypotheses=model.HYPOTHESES):
    channel = model.Channel(0, hypotheses, gate=always_enabled)
    channel.twiddle = list(TABLE)
    channel.write(0x100, 1)
    channel.write(0x101, taper)
    if track is not None:
        channel.write(0x102, track)
    channel.start(model.wrap32(signal.period_start))
    channel.deliver(gen_cases.build_stream(signal, length))
    return channel


# ------------------------------------------------------------------------------
# Taper and fold
# ------------------------------------------------------------------------------

def test_taper_rom_is_complementary():
    rom = model.taper_rom()
    assert rom[0] == 0 and rom[255] == 32768
    for i in range(256):
        assert abs(rom[i] + rom[255 - i] - 32768) <= 1, i
    for taper in (88, 96, 112, 128):
        weights = model.taper_weights(taper)
        assert weights == sorted(weights)
        assert all(0 <= w <= 32768 for w in weights)


def test_fold_of_periodic_input_is_exact():
    rng = np.random.default_rng(1)
    body = rng.integers(-32768, 32768, size=(model.POINTS, 2))
    for taper in (88, 96, 128):
        raw = np.concatenate([body, body[:taper]])
        block, win_max = model.fold(raw, taper)
        assert np.array_equal(block, body)
        assert win_max == int(np.abs(body).max())


def test_effective_window():
    assert [model.effective_window(v) for v in (0, 87, 89, 96, 0x71, 129, 255)] == \
           [88, 88, 88, 96, 112, 128, 128]


# ------------------------------------------------------------------------------
# Transform and power pass
# ------------------------------------------------------------------------------

def test_fft_tone_lands_in_its_rb():
    for bin_index, amplitude in ((100, 23197), (-250, 32767), (3, 700)):
        block = tone_block(bin_index, amplitude)
        points, exponent, shifts = model.fft_bfp(block, int(np.abs(block).max()), TABLE)
        spectrum = natural_order(points) * 2.0 ** exponent
        reference = np.fft.fft(block[:, 0] + 1j * block[:, 1])
        error = np.abs(spectrum - reference).max() / 2.0 ** exponent
        assert error < 8, (bin_index, error)

        powers = [mantissa << e for mantissa, e in model.rb_powers(points, exponent)]
        rb = ((bin_index % model.POINTS) - model.FIRST_BIN) % model.POINTS // model.RB_WIDTH
        assert powers.index(max(powers)) == rb
        assert sorted(powers)[-2] < max(powers) >> 16
        expected = sum(abs(reference[f]) ** 2 for f in model.rb_bins(rb))
        assert abs(max(powers) / expected - 1) < 0.01


def test_fft_random_full_scale_matches_numpy():
    rng = np.random.default_rng(7)
    for trial in range(4):
        block = rng.integers(-32768, 32768, size=(model.POINTS, 2))
        block[rng.integers(0, model.POINTS)] = (-32768, -32768)
        points, exponent, shifts = model.fft_bfp(block, int(np.abs(block).max()), TABLE)
        assert shifts[0] == 2
        spectrum = natural_order(points) * 2.0 ** exponent
        reference = np.fft.fft(block[:, 0] + 1j * block[:, 1])
        error = np.abs(spectrum - reference) / 2.0 ** exponent
        assert np.sqrt((error ** 2).mean()) < 4 and error.max() < 64, error.max()


def test_fft_small_input_keeps_exponent_zero():
    block = tone_block(17, 6)
    points, exponent, shifts = model.fft_bfp(block, int(np.abs(block).max()), TABLE)
    assert exponent == 0
    assert natural_order(points)[17].real > 6 * 1000


def test_rb_bins_cover_the_carrier():
    bins = [f for rb in range(model.RB_COUNT) for f in model.rb_bins(rb)]
    assert len(set(bins)) == 792
    assert model.rb_bins(0)[0] == 1024 - 396
    assert model.rb_bins(65)[-1] == 395
    assert 0 not in bins[:396] and bins[396] == 0


def test_rb_power_format():
    points = np.zeros((model.POINTS, 2), dtype=np.int64)
    points[model.BITREV[model.rb_bins(5)[0]]] = (300, 400)
    points[model.BITREV[model.rb_bins(9)[3]]] = (-32768, -32768)
    powers = model.rb_powers(points, 3)
    assert powers[5] == (250000 >> 2, 2 + 6)
    assert powers[9] == (1 << 15, 16 + 6)
    assert powers[0] == (0, 6)


# ------------------------------------------------------------------------------
# Placement and tracker
# ------------------------------------------------------------------------------

def test_delta_follows_symbol_starts():
    for taper in (88, 96, 128):
        for s in range(model.SYMBOLS):
            period = 0
            following = s + 2
            if following >= model.SYMBOLS:
                following -= model.SYMBOLS
                period = model.PERIOD_SAMPLES
            gap = model.nominal_start(period, following, taper) - model.nominal_start(0, s, taper)
            assert gap == model.delta(s), (s, gap)


def test_placement():
    assert model.place(0, 0, 96) == (0, 0, 52)
    assert model.place(500, 0, 96) == (500, 0, 552)
    assert model.place(model.wrap32(500 - model.PERIOD_SAMPLES), 0, 96) == (500, 0, 552)
    assert model.place(model.wrap32(500 + 7 * model.PERIOD_SAMPLES), 0, 96) == (500, 0, 552)
    period, s, start = model.place(0, 2000, 96)
    assert (period, s, start) == (0, 2, 2244)
    period, s, start = model.place(-52672, 0, 96)
    assert s == 49 and start == 1084


def test_step_of_three_samples_settles_and_locks():
    for seed in (11, 12, 21):
        signal = gen_cases.Signal(level=2500, steps=[(3, 3)], noise=30, seed=seed)
        channel = run_channel(signal, 17700, hypotheses=8)
        windows = channel.closed_windows()
        assert [w.error for w in windows[:4]] == [0, 0, 0, 3]
        assert windows[4].error in (2, 3)
        assert windows[5].start == windows[5].nominal + 3
        assert all(abs(w.error) <= 1 for w in windows[5:])
        assert abs(windows[-1].start - windows[-1].nominal - 3) <= 1
        assert channel.locked


def test_step_and_pull_in_at_the_default_lanes():
    # with 4 lanes a step corrects by at most +1 per window of each loop
    for steps, delay, final in (([(3, 3)], 0, 3), ([], 4, 4), ([], -4, -4)):
        signal = gen_cases.Signal(level=2500, steps=steps, delay=delay, noise=30, seed=11)
        channel = run_channel(signal, 17700)
        windows = channel.closed_windows()
        assert all(-2 <= w.error <= 1 for w in windows)
        assert windows[-1].start - windows[-1].nominal == final
        assert channel.locked


def test_low_level_noise_never_corrects():
    for noise in (1, 3, 10):
        signal = gen_cases.Signal(level=0, noise=noise, seed=5)
        channel = run_channel(signal, 9000)
        assert not any(w.allowed for w in channel.closed_windows())


def test_pull_in_from_both_edges():
    for delay, first in ((4, 3), (-4, -4)):
        signal = gen_cases.Signal(level=2500, delay=delay, noise=200, seed=12)
        channel = run_channel(signal, 17700, hypotheses=8)
        windows = channel.closed_windows()
        assert windows[1].error == first
        assert windows[-1].start - windows[-1].nominal in (delay - 1, delay, delay + 1)
        assert channel.locked


def test_long_prefix_window_never_corrects():
    signal = gen_cases.Signal(level=2500, delay=3, noise=30, seed=13)
    channel = run_channel(signal, 17700, hypotheses=8)
    windows = channel.closed_windows()
    assert windows[0].symbol == 0 and windows[0].error == 0 and not windows[0].allowed
    assert windows[1].error == 3


def test_loss_returns_to_nominal_grid():
    signal = gen_cases.Signal(level=2500, steps=[(8, 3)], noise=20, seed=14)
    channel = run_channel(signal, 15000, track=0x1408, hypotheses=8)
    windows = channel.closed_windows()
    lost = next(w for w in windows if w.k >= 2 and windows[w.k - 1].locked and not w.locked)
    assert abs(lost.error) >= 2
    following = windows[lost.k + 2], windows[lost.k + 3]
    assert all(w.start == w.nominal for w in following)


def test_silent_window_coasts_even_at_quality_zero():
    signal = gen_cases.Signal(level=2500, delay=2, noise=40, seed=15)
    channel = model.Channel(0, 8, gate=lambda c, start: (int(start < 5000), 0, 0))
    channel.twiddle = list(TABLE)
    channel.write(0x100, 1)
    channel.write(0x102, 0x1400)
    channel.start(0)
    channel.deliver(gen_cases.build_stream(signal, 9000))
    windows = channel.closed_windows()
    assert [w.error for w in windows[1:4]] == [2, 2, 0]
    assert all(w.error == 0 and not w.allowed for w in windows if w.start >= 5000)
    assert all(w.powers is None for w in windows if w.start >= 5000)


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

def test_max_code_preserves_order():
    rng = random.Random(5)
    for trial in range(20000):
        a = (rng.randrange(1 << rng.randrange(1, 17)), rng.randrange(64))
        b = (rng.randrange(1 << rng.randrange(1, 17)), rng.randrange(64))
        value_a = a[0] << a[1]
        value_b = b[0] << b[1]
        code_a = model.max_code(*a)
        code_b = model.max_code(*b)
        assert code_a < 1024 and code_b < 1024
        if value_a < value_b:
            assert code_a <= code_b, (a, b)
        elif value_a == value_b:
            assert code_a == code_b, (a, b)
    assert model.max_code(0, 40) == 0
    assert model.max_code(1, 0) == 8
    assert model.max_code(0xFFFF, 63) == (63 + 15 + 1) * 8 + 7


def test_grid_update_saturates():
    row, saturated = model.grid_update(0, 2, 1000, 10, 0)
    assert not saturated and ((row >> 64) & 0xFFFFFFFF) >> 10 == 1000 << 10
    row, saturated = model.grid_update(row, 2, 1, 22, 0)
    assert saturated and ((row >> 64) & 0xFFFFFFFF) >> 10 == model.SUM_LIMIT
    row, saturated = model.grid_update(0, 7, 0xFFFF, 6, 0)
    assert not saturated and (row >> 224) >> 10 == 0xFFFF << 6
    row, saturated = model.grid_update(row, 7, 1, 6, 0)
    assert saturated and (row >> 224) >> 10 == model.SUM_LIMIT
    assert model.align_power(3, 2, 5) == (0, False)
    assert model.align_power(0xFFFF, 50, 44) == ((0xFFFF << 6), False)


def test_grid_location():
    assert model.grid_location(0, 0, 0) == (0, 0, 0)
    assert model.grid_location(1, 13, 65) == (0, 251, 1)
    assert model.grid_location(2, 0, 9) == (1, 1, 1)
    assert model.grid_location(3, 13, 64) == (1, 251, 0)


def test_full_readout_and_clear():
    grids = [[random.getrandbits(256) for row in range(256)] for bank in range(8)]
    beats = model.readout_beats(grids, 0xF, False)
    assert len(beats) == 4032
    assert [i for i, beat in enumerate(beats) if beat[0]] == [1007, 2015, 3023, 4031]
    assert beats[1][1] == grids[0][0] >> 128 and beats[504][1] == grids[1][0] & ((1 << 128) - 1)
    beats = model.readout_beats(grids, 0x5, True)
    assert len(beats) == 2016
    assert all(grids[bank][row] == 0 for bank in (0, 1, 4, 5) for row in range(252))
    assert all(grids[bank][252] != 0 for bank in (0, 1, 4, 5))
    assert all(beat[1] == 0 for beat in model.readout_beats(grids, 0x5, False))


def test_gate_steps_period():
    top = model.Top()
    top.write(0x0001, 1)
    top.write(0x0005, 0x00FFFFFE)
    top.ssb((2 << 62) | (3 << 60) | model.wrap32(500 - 15344))
    assert top.read(0x000A) == model.wrap32(500 - model.PERIOD_SAMPLES)
    assert top.gate_decision(2, 552) == (1, 0, 0)
    assert top.read(0x000A) == 500
    assert top.gate_decision(2, 500 + 1160 + 31 * 1096 - 12) == (0, 2, 4)
    assert top.gate_decision(2, 500 + 60344 - 12) == (1, 3, 13)
    assert top.gate_decision(1, 0) == (0, 0, 0)


def test_committed_cases_replay():
    for name in gen_cases.BUILDERS:
        folder = os.path.join(gen_cases.CASES, name)
        samples = []
        for c in range(model.CHANNELS):
            with open(os.path.join(folder, "smp%d.hex" % c)) as handle:
                words = [int(line, 16) for line in handle]
            samples.append([(model.signed16(w >> 16), model.signed16(w)) for w in words])
        commands = []
        expected_reads = []
        with open(os.path.join(folder, "config.txt")) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                fields = line.split()
                command = [fields[0]] + [int(field, 16) for field in fields[1:]]
                if command[0] == "R":
                    expected_reads.append(command[2])
                    command[2] = None
                commands.append(command)
        top = model.Top(samples)
        beats = top.execute(commands)
        assert [command[2] for command in commands if command[0] == "R"] == expected_reads, name
        with open(os.path.join(folder, "expect.hex")) as handle:
            expected = [(int(last), int(data, 16)) for last, data in (line.split() for line in handle)]
        assert beats == expected, name


# ------------------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS  %s" % name)
        except Exception:
            failed += 1
            print("FAIL  %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
