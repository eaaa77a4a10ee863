#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py : writes the testbench cases from the reference model
# ==============================================================================

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtsa_model as model


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
DRAIN = 12000
ALL_RBS = tuple(range(model.RB_COUNT))


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

class Signal:
    """One channel's stimulus. Levels are rms per component in LSB (peak for tones)."""

    def __init__(self, period_start=0, level=2500.0, modulation="qpsk", delay=0, steps=(),
                 noise=0.0, silent=None, rbs=ALL_RBS, tone_bin=0.0, seed=1):
        self.period_start = period_start
        self.level = level
        self.modulation = modulation
        self.delay = delay
        self.steps = tuple(steps)
        self.noise = noise
        self.silent = silent
        self.rbs = tuple(rbs)
        self.tone_bin = tone_bin
        self.seed = seed

    def delay_of(self, symbol_index):
        value = self.delay
        for first, step in self.steps:
            if symbol_index >= first:
                value += step
        return value


def constellation(rng, modulation, size):
    if modulation == "qpsk":
        levels = np.array([-1.0, 1.0])
        scale = math.sqrt(2.0)
    else:
        levels = np.array([-3.0, -1.0, 1.0, 3.0])
        scale = math.sqrt(10.0)
    real = rng.choice(levels, size)
    imag = rng.choice(levels, size)
    return (real + 1j * imag) / scale


def symbol_body(rng, signal, s):
    n = np.arange(model.POINTS)
    if signal.modulation == "tone":
        phase = (rng.integers(0, 4) + 0.5) * math.pi / 2
        body = signal.level * np.exp(1j * (2 * math.pi * signal.tone_bin * n / model.POINTS + phase))
    else:
        bins = [f for rb in signal.rbs for f in model.rb_bins(rb)]
        spectrum = np.zeros(model.POINTS, dtype=complex)
        spectrum[bins] = constellation(rng, signal.modulation, len(bins))
        body = np.fft.ifft(spectrum) * model.POINTS / math.sqrt(len(bins))
        body *= signal.level * math.sqrt(2.0)
    if signal.silent is not None and signal.silent(s):
        body[:] = 0
    return body


def symbol_position(signal, symbol_index):
    """Body start and prefix start of a symbol counted from the signal's period start.

    Every prefix keeps its nominal length. A late step leaves a gap before the prefix, which
    is filled with unrelated samples so that no window sees a prefix longer than 72 samples.
    """
    period, s = divmod(symbol_index, model.SYMBOLS)
    body_start = (signal.period_start + period * model.PERIOD_SAMPLES + model.symbol_start(s)
                  + model.prefix_length(s) + signal.delay_of(symbol_index))
    return body_start, body_start - model.prefix_length(s)


def build_stream(signal, length):
    """Quantized samples (length x 2, I and Q) of one channel."""
    rng = np.random.default_rng(signal.seed)
    stream = np.zeros(length, dtype=complex)

    if signal.modulation == "cw":
        n = np.arange(length)
        stream = signal.level * np.exp(2j * math.pi * signal.tone_bin * n / model.POINTS)
    else:
        symbol_index = model.SYMBOLS * math.floor((-signal.period_start - 2000) / model.PERIOD_SAMPLES)
        body_start, begin = symbol_position(signal, symbol_index)
        while begin < length:
            following = symbol_position(signal, symbol_index + 1)
            end = min(body_start + model.POINTS, following[1])
            body = symbol_body(rng, signal, symbol_index % model.SYMBOLS)
            low = max(begin, 0)
            high = min(end, length)
            if high > low:
                positions = np.arange(low, high)
                stream[low:high] = body[(positions - body_start) % model.POINTS]
            gap = following[1] - end
            if gap > 0:
                filler = signal.level * (rng.standard_normal(gap) + 1j * rng.standard_normal(gap))
                low = max(end, 0)
                high = min(end + gap, length)
                if high > low:
                    stream[low:high] = filler[low - end:high - end]
            body_start, begin = following
            symbol_index += 1

    if signal.noise:
        stream = stream + signal.noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))

    samples = np.stack([np.floor(stream.real + 0.5), np.floor(stream.imag + 0.5)], axis=1)
    return np.clip(samples, -32768, 32767).astype(np.int64)


def silence(length):
    return np.zeros((length, 2), dtype=np.int64)


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def ssb(channel, slot, count):
    return ["S", (channel << 62) | (slot << 60) | model.wrap32(count)]


def channel_register(channel, address):
    return 0x1000 | (channel << 10) | address


def setup(reflevel, tdd=(0xFFFFFFFF, 0x00FFFFFF), partition_writes=()):
    commands = [["W", 0x2000 + t, word] for t, word in enumerate(model.twiddle_table())]
    commands.append(["W", 0x2100, 1])
    commands += [["W", address, data] for address, data in partition_writes]
    commands.append(["W", 0x0001, 1])
    commands.append(["W", 0x0004, tdd[0]])
    commands.append(["W", 0x0005, tdd[1]])
    commands.append(["W", 0x0006, reflevel])
    return commands


def register_patterns():
    """Write and read back every writable bit of the RW registers with two patterns."""
    commands = []
    fields = [(0x0001, 0x1), (0x0004, 0xFFFFFFFF), (0x0005, 0x00FFFFFF), (0x0006, 0x3F3F3F3F)]
    fields += [(channel_register(c, 0x100), 0x1) for c in range(4)]
    fields += [(channel_register(c, 0x102), 0xFF1F) for c in range(4)]
    for pattern in (0xA5A5A5A5, 0x5A5A5A5A):
        for address, mask in fields:
            commands.append(["W", address, pattern & mask])
            commands.append(["R", address, pattern & mask, mask])
    for c in range(4):
        commands.append(["W", channel_register(c, 0x101), 0x40 + 0x1A * c])
        commands.append(["R", channel_register(c, 0x101), min(128, max(88, (0x40 + 0x1A * c) & 0xFE)), 0xFF])
    commands.append(["W", 0x0001, 0])
    return commands


def reflevel_word(levels):
    return sum((level & 0x3F) << (8 * c) for c, level in enumerate(levels))


def status_checks(channels):
    commands = []
    for c in channels:
        commands.append(["R", channel_register(c, 0x103), None, 0x1FFF03])
        commands.append(["R", channel_register(c, 0x106), None, 0xFFFFFFFF])
    commands.append(["R", 0x0002, None, 0xFFFD])
    commands.append(["R", 0x0003, None, 0xF])
    return commands


def format_command(command):
    op = command[0]
    if op == "W":
        return "W %x %x" % (command[1], command[2])
    if op == "R":
        return "R %x %x %x" % (command[1], command[2], command[3])
    if op == "S":
        return "S %016x" % command[1]
    if op in ("G", "D"):
        return "%s %x" % (op, command[1])
    if op == "O":
        return "O %x %x" % (command[1], int(command[2]))
    return op


# ------------------------------------------------------------------------------
# Model runs
# ------------------------------------------------------------------------------

def run_model(samples, commands):
    top = model.Top(samples)
    commands = [list(command) for command in commands]
    beats = top.execute(commands)
    return top, commands, beats


def peak_power_bits(top, channel):
    peak = 0
    for window in top.channels[channel].transformed():
        for mantissa, exponent in window.powers:
            peak = max(peak, mantissa << exponent)
    return peak.bit_length()


def reflevel_for(top, channel, headroom):
    """Shift that leaves the largest single RB power `headroom` bits under the sum's top."""
    return max(0, peak_power_bits(top, channel) - model.SUM_BITS + headroom)


def window_summary(channel):
    lines = []
    for window in channel.closed_windows():
        enable, slot, symbol = window.gate
        lines.append("    k=%-3d start=%-6d s=%-2d gate=%d slot=%d symbol=%-2d e=%+d%s locked=%d E=%s"
                     % (window.k, window.start, window.symbol, enable, slot, symbol, window.error,
                        "" if window.allowed else " (coast)", window.locked,
                        "-" if window.exponent is None else window.exponent))
    return lines


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write_case(name, samples, commands, beats, top, notes, used, trace=False):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)

    for c in range(model.CHANNELS):
        with open(os.path.join(folder, "smp%d.hex" % c), "w") as handle:
            for i_value, q_value in samples[c]:
                handle.write("%04x%04x\n" % (int(i_value) & 0xFFFF, int(q_value) & 0xFFFF))

    with open(os.path.join(folder, "config.txt"), "w") as handle:
        handle.write("# generated by model/gen_cases.py\n")
        for command in commands:
            handle.write(format_command(command) + "\n")

    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        for last, data in beats:
            handle.write("%d %032x\n" % (last, data))

    length = len(samples[0])
    closed = [len(top.channels[c].closed_windows()) for c in range(model.CHANNELS)]
    transformed = [len(top.channels[c].transformed()) for c in range(model.CHANNELS)]
    lines = [name, "=" * len(name), ""]
    lines += [line.rstrip() for line in notes.strip("\n").splitlines()]
    lines += ["",
              "Samples per channel   %d (G %x)" % (length, length),
              "Readout beats         %d" % len(beats),
              "Windows closed        %s" % " ".join(str(n) for n in closed),
              "Windows transformed   %s" % " ".join(str(n) for n in transformed),
              "Register checks       %d" % sum(1 for command in commands if command[0] == "R"),
              ""]
    for c in used:
        channel = top.channels[c]
        lines.append("Channel %d: T = %d, locked = %d, last error = %+d, last exponent = %d"
                     % (c, channel.taper, channel.locked, channel.last_error, channel.last_exponent))
        lines += window_summary(channel)
        lines.append("")
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write("\n".join(lines))

    print("%-14s samples %6d  beats %5d  windows closed %-14s transformed %s"
          % (name, length, len(beats), closed, transformed))
    if trace:
        for c in used:
            print("  channel %d" % c)
            print("\n".join(window_summary(top.channels[c])))


def finish(name, samples, setup_commands, run_commands, notes, used, reflevels=None, trace=False):
    """Runs the model, optionally fixes REFLEVEL from a first pass, and writes the case."""
    commands = setup_commands + run_commands
    if reflevels is not None:
        first, _, _ = run_model(samples, commands)
        levels = reflevels(first)
        for command in commands:
            if command[0] == "W" and command[1] == 0x0006:
                command[2] = reflevel_word(levels)
    top, commands, beats = run_model(samples, commands)
    write_case(name, samples, commands, beats, top, notes, used, trace)
    return top


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def case_workload(trace):
    length = 22400
    signals = [
        Signal(period_start=0, level=2500, modulation="qpsk", delay=0, noise=40, seed=101),
        Signal(period_start=8768, level=3000, modulation="qam16", delay=2, noise=60, seed=102),
        Signal(period_start=-19752, level=1500, modulation="qpsk", delay=-3, noise=30, seed=103),
        Signal(period_start=300, level=2000, modulation="qam16", delay=1, noise=20,
               rbs=tuple(range(0, 20)) + tuple(range(40, 66)), seed=104),
    ]
    samples = [build_stream(signal, length) for signal in signals]
    setup_commands = setup(0, partition_writes=[(channel_register(2, 0x101), 88),
                                                (channel_register(3, 0x101), 0x71)])
    setup_commands += [ssb(0, 0, 0),
                       ssb(1, 3, 8768 - model.PERIOD_SAMPLES + model.SLOT_OFFSETS[3]),
                       ssb(2, 2, -19752 + model.SLOT_OFFSETS[2]),
                       ssb(3, 0, 300)]
    run_commands = [["G", length], ["D", DRAIN]]
    run_commands += status_checks(range(4))
    run_commands += [["R", channel_register(c, 0x104), None, 0xFFFFFFFF] for c in range(4)]
    run_commands += [["R", channel_register(c, 0x101), None, 0xFF] for c in (2, 3)]
    run_commands += [["R", 0x0008 + c, None, 0xFFFFFFFF] for c in range(4)]
    run_commands += [["O", 0xF, 0], ["O", 0xF, 1], ["O", 0xF, 0], ["E"]]
    notes = """
Sustained load on all four channels with every symbol enabled. Each channel has its own
signal, timing offset and period phase:

  channel 0   QPSK, 2500 rms, no offset, period start at 0, T = 96
  channel 1   16QAM, 3000 rms, +2 samples, starts in slot 3 and crosses into the next
              period (SSB message for slot 3 with a count below zero), T = 96
  channel 2   QPSK, 1500 rms, -3 samples, crosses from slot 1 into slot 2 (grid bank
              change), WINDOW written 88
  channel 3   16QAM on RBs 0-19 and 40-65 only, 2000 rms, +1 sample, period start at 300,
              WINDOW written 0x71 (reads back 0x70)

REFLEVEL is set per channel so that the largest RB power lies 3 bits under the top of the
sum. The grids are read three times: without clear, with clear-on-read (same data), and once
more (all zeros). Register checks after the drain cover STATUS and WINDOWS of each partition,
COUNT, the effective WINDOW, the top STATUS and SATURATION, and PERIOD of each channel.
The testbench's transform_cycles figure must stay within 7000 on this case.
"""
    return finish("workload", samples, setup_commands, run_commands, notes, range(4),
                  reflevels=lambda top: [reflevel_for(top, c, 3) for c in range(4)], trace=trace)


def case_dr1_step(trace):
    length = 17700
    signals = [Signal(period_start=0, level=2500, modulation="qpsk", steps=[(3, 3)], noise=30, seed=201),
               Signal(period_start=0, level=3000, modulation="qam16", steps=[(4, -3)], noise=30, seed=202),
               Signal(period_start=0, level=2000, modulation="qpsk", steps=[(5, 2)], noise=30, seed=203)]
    samples = [build_stream(signal, length) for signal in signals] + [silence(length)]
    setup_commands = setup(0, partition_writes=[(channel_register(2, 0x101), 104)])
    setup_commands += [ssb(c, 0, 0) for c in range(4)]
    run_commands = [["G", length], ["D", DRAIN]]
    run_commands += status_checks(range(4))
    run_commands += [["O", 0xF, 0], ["E"]]
    notes = """
Timing steps on three channels, with a silent fourth. The signal of channel 0 arrives 3
samples late from symbol 3 on (3 unrelated samples follow symbol 2, and every prefix keeps
its length), channel 1 3 samples early from symbol 4 on, and channel 2 2 samples late from
symbol 5 on, with WINDOW written 104. With four lanes a correction lies in -2..1, so each loop
of even or odd windows takes up to three corrections to settle. Lock needs four small
corrections in a row and is held to the end. Channel 3 carries zeros: its windows open and
are transformed, but never correct, so it never locks and its grid holds zeros. STATUS of
every partition is checked for locked, placed and the last error, and all four grids are
read against the model.
"""
    return finish("dr1_step", samples, setup_commands, run_commands, notes, range(4),
                  reflevels=lambda top: [reflevel_for(top, c, 3) for c in range(3)] + [0], trace=trace)


def case_pullin(trace):
    length = 17700
    signals = [Signal(period_start=0, level=2500, modulation="qpsk", delay=4, noise=400, seed=301),
               Signal(period_start=0, level=2500, modulation="qam16", delay=-4, noise=400, seed=302),
               Signal(period_start=0, level=2500, modulation="qpsk", delay=2, noise=200, seed=303),
               Signal(period_start=0, level=2500, modulation="qam16", delay=-2, noise=200, seed=304)]
    samples = [build_stream(signal, length) for signal in signals]
    setup_commands = setup(0, partition_writes=[(channel_register(2, 0x101), 120),
                                                (channel_register(3, 0x101), 104)])
    setup_commands += [ssb(c, 0, 0) for c in range(4)]
    run_commands = [["G", length], ["D", DRAIN]]
    run_commands += status_checks(range(4))
    run_commands += [["O", 0xF, 0], ["E"]]
    notes = """
Pull-in with noise on four channels. Channels 0 and 1 start 4 samples late and early (signal
2500 rms, noise 400 rms per component), beyond the four lanes' reach of -2..1, so they are
pulled in over several corrections of each loop. Channels 2 and 3 start 2 samples late and
early with WINDOW written 120 and 104. Every channel is locked at the end; the top STATUS
check includes sym_lock in bits [11:8] and timing valid in bits [7:4].
"""
    return finish("pullin", samples, setup_commands, run_commands, notes, range(4),
                  reflevels=lambda top: [reflevel_for(top, c, 3) for c in range(4)], trace=trace)


def case_fullscale(trace):
    length = 14000
    signals = [Signal(level=23197, modulation="tone", tone_bin=100, seed=401),
               Signal(level=32767, modulation="tone", tone_bin=-250, seed=402),
               Signal(level=300000, modulation="qpsk", delay=1, noise=0, seed=403),
               Signal(level=32000, modulation="cw", tone_bin=37.3, seed=404)]
    samples = [build_stream(signal, length) for signal in signals]
    setup_commands = setup(0) + [ssb(c, 0, 0) for c in range(4)]
    run_commands = [["G", length], ["D", DRAIN]]
    run_commands += status_checks(range(4))
    run_commands += [["O", 0xF, 0], ["E"]]
    notes = """
Full-scale input to the transform. The first stage must be scaled from the block maximum,
otherwise the first butterflies wrap and spread power into every RB.

  channel 0   one subcarrier (bin +100) per symbol, peak 23197 per component (-3 dBFS)
  channel 1   one subcarrier (bin -250) per symbol, peak 32767 (0 dBFS)
  channel 2   QPSK carrier driven far past full scale, so every sample is clipped to
              +-32767 or -32768 in both components (one sample late); its lag energies
              reach 2^30 in every lane, the top of the lane sums' range
  channel 3   continuous tone at bin 37.3, peak 32000, with no symbol structure; every lane
              correlates equally well, so rounding decides the peak lane and the
              windows move from the nominal grid

A single subcarrier also correlates across a symbol boundary after some phase steps, so the
tracker of channel 0 moves its windows by up to 4 samples at a time as well. The last block
exponent of each partition is checked through STATUS.
"""
    return finish("fullscale", samples, setup_commands, run_commands, notes, range(4),
                  reflevels=lambda top: [reflevel_for(top, c, 1) for c in range(4)], trace=trace)


def case_dynamic_range(trace):
    length = 12500
    loaded = tuple(range(0, 33))
    signals = [Signal(level=6000, modulation="qam16", rbs=loaded, noise=2, seed=501),
               Signal(level=6000, modulation="qam16", rbs=loaded, noise=2, seed=502)]
    samples = [build_stream(signal, length) for signal in signals] + [silence(length)] * 2
    setup_commands = setup(0) + [ssb(0, 0, 0), ssb(1, 0, 0)]
    run_commands = [["G", length], ["D", DRAIN]]
    run_commands += status_checks([0, 1])
    run_commands += [["W", 0x0003, 0x2], ["R", 0x0003, None, 0xF],
                     ["W", 0x0003, 0x1], ["R", 0x0003, None, 0xF],
                     ["O", 0x3, 0], ["E"]]
    notes = """
Loaded and empty RBs in one accumulation. Both channels carry 16QAM on RBs 0-32 at 6000 rms
and only quantization-level noise (2 rms) on RBs 33-65. Channel 0's REFLEVEL puts the loaded
RBs 4 bits over the top of the sum, so they saturate and SATURATION bit 0 is set; the empty
RBs still leave small sums. Channel 1's REFLEVEL leaves 2 bits of headroom, so it does not
saturate and its empty RBs add zero to the sum while max-hold still records them. SATURATION
is then cleared bit by bit (W1C): writing bit 1 leaves bit 0 set, writing bit 0 clears it.
"""
    return finish("dynamic_range", samples, setup_commands, run_commands, notes, [0, 1],
                  reflevels=lambda top: [reflevel_for(top, 0, -4), reflevel_for(top, 1, 2), 0, 0],
                  trace=trace)


def case_ssb_start(trace):
    length = 13900
    boundary = 500
    signals = [Signal(period_start=boundary, level=2500, modulation="qpsk", noise=40, seed=601 + c)
               for c in range(4)]
    samples = [build_stream(signal, length) for signal in signals]
    setup_commands = register_patterns() + setup(0)
    setup_commands += [ssb(0, 0, boundary),
                       ssb(1, 1, boundary + model.SLOT_OFFSETS[1]),
                       ssb(2, 3, boundary - model.PERIOD_SAMPLES + model.SLOT_OFFSETS[3]),
                       ssb(3, 2, boundary - model.PERIOD_SAMPLES + model.SLOT_OFFSETS[2])]
    run_commands = [["G", length], ["D", DRAIN]]
    run_commands += status_checks(range(4))
    run_commands += [["R", 0x0008 + c, None, 0xFFFFFFFF] for c in range(4)]
    run_commands += [["O", 0xF, 0], ["E"]]
    notes = """
The samples start 500 samples before a period boundary. Every channel is told the same period
start through a different slot: channel 0 slot 0 at 500, channel 1 slot 1 at 15908 (ahead of
the samples), channel 2 slot 3 and channel 3 slot 2 at counts below zero (sent as 32-bit
wrapped values). The symbol-55 window of the earlier period would start before the placement
margin, so every channel's first window is symbol 0 of the new period, starting at sample 552.
The top's PERIOD registers must all read 500 (0x1f4) after the run. Before the setup, every
writable bit of CTRL, TDD0, TDD1 and REFLEVEL at the top and of CTRL, TRACK and WINDOW in
each partition is written and read back with two complementary patterns, and WINDOW is
checked to clamp to 88..128 and clear bit 0.
"""
    return finish("ssb_start", samples, setup_commands, run_commands, notes, range(4),
                  reflevels=lambda top: [reflevel_for(top, c, 3) for c in range(4)], trace=trace)


def case_tdd_gap(trace):
    length = 22100
    boundary = 4400
    silent = lambda s: s >= 14
    signal = Signal(period_start=boundary, level=2500, modulation="qpsk", delay=2, noise=40,
                    silent=silent, seed=701)
    samples = [build_stream(signal, length)] + [silence(length)] * 3
    setup_commands = setup(0, tdd=(0x00003FFF, 0x00000000),
                           partition_writes=[(channel_register(0, 0x102), 0x1400)])
    setup_commands += [ssb(0, 0, boundary)]
    run_commands = [["G", length], ["D", DRAIN]]
    run_commands += status_checks([0])
    run_commands += [["O", 0x1, 0], ["E"]]
    notes = """
TDD gap on channel 0. Slot 0 carries a downlink signal 2 samples late; slots 1 to 3 carry
noise only. TDD0 enables symbols 0-13 (slot 0) and TDD1 enables none. A full TDD period
(61440 samples) is too long for simulation, so the period start is placed at sample 4400:
the run covers symbols 53-55 of slot 3, the period boundary, all of slot 0 and the first two
symbols of slot 1.

TRACK is written 0x1400 (quality 0, lock count 4, loss count 1). With quality 0 the quality
test always passes, so only the gate keeps a silent window from correcting. A correction in
slot 3 would move the slot-0 windows and change every RB power there, and a correction of 2
or more in slot 1 would drop lock at once. The checks: locked = 1 and last error = 0 at the
end, and only slot-0 rows are written in the grid.
"""
    return finish("tdd_gap", samples, setup_commands, run_commands, notes, [0],
                  reflevels=lambda top: [reflevel_for(top, 0, 3), 0, 0, 0], trace=trace)


BUILDERS = {
    "workload": case_workload,
    "dr1_step": case_dr1_step,
    "pullin": case_pullin,
    "fullscale": case_fullscale,
    "dynamic_range": case_dynamic_range,
    "ssb_start": case_ssb_start,
    "tdd_gap": case_tdd_gap,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--trace", action="store_true", help="print every window")
    arguments = parser.parse_args()
    for name in arguments.names or BUILDERS:
        BUILDERS[name](arguments.trace)


if __name__ == "__main__":
    main()
