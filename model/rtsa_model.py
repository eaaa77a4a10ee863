# ==============================================================================
# rtsa_model.py : bit-accurate reference model of the engine
# ==============================================================================

import math

import numpy as np


# ------------------------------------------------------------------------------
# Numerology
# ------------------------------------------------------------------------------

POINTS           = 1024
PERIOD_SAMPLES   = 61440
SYMBOLS          = 56
SYMBOLS_PER_SLOT = 14
SLOT_OFFSETS     = (0, 15408, 30752, 46096)
PLACEMENT_MARGIN = 16
GATE_OFFSET      = 548
PREFIX_SPAN      = 72
RB_COUNT         = 66
RB_WIDTH         = 12
FIRST_BIN        = 628
GRID_ROWS        = 252
ROW_LANES        = 8
SUM_BITS         = 22
SUM_LIMIT        = (1 << SUM_BITS) - 1
CHANNELS         = 4
TOP_ID           = 0x52545341
HYPOTHESES       = 4

BITREV = [int(format(f, "010b")[::-1], 2) for f in range(POINTS)]


def wrap32(value):
    return value & 0xFFFFFFFF


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def signed16(value):
    value &= 0xFFFF
    return value - (1 << 16) if value & 0x8000 else value


def symbol_start(s):
    return 0 if s == 0 else 1160 + (s - 1) * 1096


def prefix_length(s):
    return 136 if s == 0 else 72


def symbol_of_offset(offset):
    return 0 if offset < 1160 else 1 + (offset - 1160) // 1096


def delta(s):
    extra = int((s + 1) % SYMBOLS == 0) + int((s + 2) % SYMBOLS == 0)
    return 2192 + 64 * extra


def nominal_start(period, s, taper):
    return period + symbol_start(s) + (64 if s == 0 else 0) + 36 - taper // 2


def effective_window(value):
    return min(max(value & 0xFE, 88), 128)


# ------------------------------------------------------------------------------
# Window placement
# ------------------------------------------------------------------------------

def place(start_count, count, taper):
    """Period start and first window (period, symbol, start) for a start count seen at count."""
    threshold = count + PLACEMENT_MARGIN
    period = threshold - signed32(threshold - start_count) % PERIOD_SAMPLES
    s = 0
    while nominal_start(period, s, taper) - threshold < 0:
        s += 1
        if s == SYMBOLS:
            s = 0
            period += PERIOD_SAMPLES
    return period, s, nominal_start(period, s, taper)


# ------------------------------------------------------------------------------
# Taper and fold
# ------------------------------------------------------------------------------

def taper_rom():
    return [math.floor(32768 * math.sin(math.pi * (i + 0.5) / 512) ** 2 + 0.5) for i in range(256)]


TAPER_ROM = taper_rom()


def taper_weights(taper):
    step = (2 ** 25 + taper) // (2 * taper)
    return [TAPER_ROM[((2 * n + 1) * step) >> 17] for n in range(taper)]


def fold(raw, taper):
    """Stored block y(n) and block maximum from the 1024 + T raw samples (rows of I, Q)."""
    raw = np.asarray(raw, dtype=np.int64)
    weight = np.array(taper_weights(taper), dtype=np.int64)[:, None]
    head = raw[:taper]
    tail = raw[POINTS:POINTS + taper]
    block = raw[:POINTS].copy()
    block[:taper] = (weight * head + (32768 - weight) * tail + 16384) >> 15
    win_max = int(np.abs(block).max())
    return block, win_max


# ------------------------------------------------------------------------------
# Tracker
# ------------------------------------------------------------------------------

def lag_products(raw, taper):
    raw = np.asarray(raw, dtype=np.int64)
    h_re = raw[:taper, 0]
    h_im = raw[:taper, 1]
    t_re = raw[POINTS:POINTS + taper, 0]
    t_im = raw[POINTS:POINTS + taper, 1]
    c_re = (t_re * h_re + t_im * h_im + 128) >> 8
    c_im = (t_im * h_re - t_re * h_im + 128) >> 8
    energy = (h_re * h_re + h_im * h_im + t_re * t_re + t_im * t_im + 128) >> 8
    return c_re, c_im, energy



def tracker_lanes(raw, taper, hypotheses=HYPOTHESES):
    """Per lane (C_re, C_im, E) over one normal prefix at offsets -H/2 .. H/2-1."""
    c_re, c_im, energy = lag_products(raw, taper)
    base = taper // 2 - 36
    if base - hypotheses // 2 < 0:
        raise ValueError("taper %d too short for %d lanes" % (taper, hypotheses))
    lanes = []
    for j in range(hypotheses):
        low = base + j - hypotheses // 2
        span = slice(low, low + PREFIX_SPAN)
        lanes.append((signed32(int(c_re[span].sum())),
                      signed32(int(c_im[span].sum())),
                      wrap32(int(energy[span].sum()))))
    return lanes


def magnitude(c_re, c_im):
    larger = max(abs(c_re), abs(c_im))
    smaller = min(abs(c_re), abs(c_im))
    return larger + (smaller >> 2) + (smaller >> 3)


def tracker_peak(lanes, quality):
    """Peak lane, its offset, the lane metrics and the quality test."""
    hypotheses = len(lanes)
    metrics = [magnitude(c_re, c_im) - (energy >> 1) for c_re, c_im, energy in lanes]
    peak = metrics.index(max(metrics))
    c_re, c_im, energy = lanes[peak]
    good = 32 * magnitude(c_re, c_im) > quality * energy
    return peak, peak - hypotheses // 2, metrics, good


# ------------------------------------------------------------------------------
# Transform
# ------------------------------------------------------------------------------

def twiddle_table():
    words = []
    for t in range(256):
        cosine = math.floor(32767 * math.cos(2 * math.pi * t / 1024) + 0.5)
        sine = math.floor(32767 * math.sin(2 * math.pi * t / 1024) + 0.5)
        words.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    return words


def twiddle_factors(table):
    """c and s of W^k = c - j*s for k = 0..511, from the quarter-wave table."""
    cosine = np.array([signed16(word >> 16) for word in table], dtype=np.int64)
    sine = np.array([signed16(word) for word in table], dtype=np.int64)
    c = np.concatenate([cosine, -sine])
    s = np.concatenate([sine, cosine])
    return c, s


def stage_shift(maximum):
    if maximum <= 8192:
        return 0
    if maximum <= 16384:
        return 1
    return 2


def wrap16(values):
    return ((values + 32768) & 0xFFFF) - 32768


def fft_bfp(block, win_max, table):
    """In-place DIF transform. Returns points in bit-reversed order, exponent and shifts."""
    x = np.array(block, dtype=np.int64).reshape(POINTS, 2)
    c_all, s_all = twiddle_factors(table)
    index = np.arange(POINTS)
    maximum = win_max
    shifts = []

    for stage in range(10):
        shift = stage_shift(maximum)
        shifts.append(shift)
        x = x >> shift

        span = 512 >> stage
        upper = index[(index % (2 * span)) < span]
        k = (upper % span) << stage
        u = x[upper]
        v = x[upper + span]
        d_re = u[:, 0] - v[:, 0]
        d_im = u[:, 1] - v[:, 1]
        c = c_all[k]
        s = s_all[k]

        y = np.empty_like(x)
        y[upper] = wrap16(u + v)
        y[upper + span, 0] = wrap16((d_re * c + d_im * s + 16384) >> 15)
        y[upper + span, 1] = wrap16((d_im * c - d_re * s + 16384) >> 15)
        x = y
        maximum = int(np.abs(x).max())

    return x, sum(shifts), shifts


# ------------------------------------------------------------------------------
# Power pass
# ------------------------------------------------------------------------------

def rb_bins(rb):
    return [(FIRST_BIN + RB_WIDTH * rb + i) % POINTS for i in range(RB_WIDTH)]


def rb_powers(points, exponent):
    """(mantissa, exponent) of every resource block, r = 0..65."""
    points = np.asarray(points, dtype=np.int64)
    power = points[:, 0] * points[:, 0] + points[:, 1] * points[:, 1]
    result = []
    for rb in range(RB_COUNT):
        total = sum(int(power[BITREV[f]]) for f in rb_bins(rb))
        shift = total.bit_length() - 16 if total >= 1 << 16 else 0
        result.append((total >> shift, shift + 2 * exponent))
    return result


# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

def align_power(mantissa, exponent, reflevel):
    if exponent >= reflevel:
        value = mantissa << (exponent - reflevel)
    else:
        value = mantissa >> (reflevel - exponent)
    if value > SUM_LIMIT:
        return SUM_LIMIT, True
    return value, False


def max_code(mantissa, exponent):
    if mantissa == 0:
        return 0
    msb = mantissa.bit_length() - 1
    fraction = ((mantissa << 3) >> msb) & 7
    return (exponent + msb + 1) * 8 + fraction


def grid_location(slot, symbol, rb):
    """(bank within the channel, row, lane) of one resource block."""
    row = ((slot & 1) * SYMBOLS_PER_SLOT + symbol) * 9 + rb // ROW_LANES
    return slot >> 1, row, rb % ROW_LANES


def grid_update(row_value, lane, mantissa, exponent, reflevel):
    """New 256-bit row and the saturation of this update."""
    entry = (row_value >> (32 * lane)) & 0xFFFFFFFF
    total = entry >> 10
    hold = entry & 0x3FF
    value, saturated = align_power(mantissa, exponent, reflevel)
    total += value
    if total > SUM_LIMIT:
        total = SUM_LIMIT
        saturated = True
    hold = max(hold, max_code(mantissa, exponent))
    entry = (total << 10) | hold
    row_value &= ~(0xFFFFFFFF << (32 * lane))
    row_value |= entry << (32 * lane)
    return row_value, saturated


def readout_beats(grids, mask, clear):
    """Beats (tlast, data128) of one readout; clears the rows read when asked."""
    beats = []
    low_mask = (1 << 128) - 1
    for channel in range(CHANNELS):
        if not (mask >> channel) & 1:
            continue
        for bank in (2 * channel, 2 * channel + 1):
            for row in range(GRID_ROWS):
                word = grids[bank][row]
                beats.append([0, word & low_mask])
                beats.append([0, word >> 128])
                if clear:
                    grids[bank][row] = 0
        beats[-1][0] = 1
    return [tuple(beat) for beat in beats]


# ------------------------------------------------------------------------------
# Channel partition
# ------------------------------------------------------------------------------

class Window:
    def __init__(self, k, start, symbol, nominal, taper):
        self.k = k
        self.start = start
        self.symbol = symbol
        self.nominal = nominal
        self.taper = taper
        self.half = None
        self.gate = None
        self.win_max = None
        self.peak = None
        self.metrics = None
        self.good = None
        self.allowed = False
        self.error = 0
        self.locked = False
        self.exponent = None
        self.shifts = None
        self.powers = None

    @property
    def end(self):
        return self.start + POINTS + self.taper


class Channel:
    def __init__(self, index, hypotheses=HYPOTHESES, gate=None):
        if hypotheses % 2 or not 4 <= hypotheses <= 16:
            raise ValueError("HYPOTHESES must be even, 4..16")
        self.index = index
        self.hypotheses = hypotheses
        self.gate = gate
        self.on_powers = None
        self.twiddle = [0] * 256
        self.run = 0
        self.window_value = 96
        self.quality = 8
        self.lock_count = 4
        self.loss_count = 4
        self.samples = np.zeros((0, 2), dtype=np.int64)
        self.sample_reset()

    def sample_reset(self):
        self.count = 0
        self.pending_start = None
        self.placed = False
        self.windows = []
        self.next_open = 0
        self.next_close = 0
        self.opened = 0
        self.nominal_from = set()
        self.locked = False
        self.lock_run = 0
        self.loss_run = 0
        self.last_error = 0
        self.last_exponent = 0
        self.closed = 0

    @property
    def taper(self):
        return effective_window(self.window_value)

    # registers

    def write(self, address, data):
        address &= 0x3FF
        if address < 0x100:
            self.twiddle[address] = wrap32(data)
        elif address == 0x100:
            self.run = data & 1
            if self.run and self.pending_start is not None:
                self.start(self.pending_start)
        elif address == 0x101:
            self.window_value = data & 0xFF
        elif address == 0x102:
            self.quality = data & 0x1F
            self.lock_count = (data >> 8) & 0xF
            self.loss_count = (data >> 12) & 0xF

    def read(self, address):
        address &= 0x3FF
        if address < 0x100:
            return self.twiddle[address]
        if address == 0x100:
            return self.run
        if address == 0x101:
            return self.taper
        if address == 0x102:
            return self.quality | (self.lock_count << 8) | (self.loss_count << 12)
        if address == 0x103:
            return (int(self.locked) | (int(self.placed) << 1)
                    | ((self.last_error & 0xFF) << 8) | (self.last_exponent << 16))
        if address == 0x104:
            return wrap32(self.count)
        if address == 0x105:
            raise ValueError("CYCLES depends on the schedule and is not modelled")
        if address == 0x106:
            return wrap32(self.closed)
        return 0

    # placement

    def start(self, start_count):
        if not self.run:
            self.pending_start = start_count
            return
        self.pending_start = None
        del self.windows[self.next_open:]
        period, s, first = place(start_count, self.count, self.taper)
        second_period = period + PERIOD_SAMPLES if s == SYMBOLS - 1 else period
        second_symbol = (s + 1) % SYMBOLS
        second = nominal_start(second_period, second_symbol, self.taper)
        k = len(self.windows)
        self.windows.append(Window(k, first, s, first, self.taper))
        self.windows.append(Window(k + 1, second, second_symbol, second, self.taper))
        self.placed = True
        self.locked = False
        self.lock_run = 0
        self.loss_run = 0
        self.nominal_from = set()

    # sample delivery

    def deliver(self, samples):
        samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
        self.samples = np.concatenate([self.samples, samples])
        target = self.count + len(samples)
        while True:
            if self.next_open < len(self.windows) and self.windows[self.next_open].start < target:
                self.open_window(self.windows[self.next_open])
                self.next_open += 1
                continue
            if self.next_close < self.next_open and self.windows[self.next_close].end <= target:
                self.close_window(self.windows[self.next_close])
                self.next_close += 1
                continue
            break
        self.count = target

    def open_window(self, window):
        if not self.run:
            raise NotImplementedError("windows with CTRL.run = 0 are not modelled")
        window.half = self.opened % 2
        self.opened += 1
        if self.gate is not None:
            window.gate = self.gate(self.index, window.start)
        else:
            window.gate = (0, 0, 0)

    def close_window(self, window):
        raw = self.samples[window.start:window.end]
        block, window.win_max = fold(raw, window.taper)
        lanes = tracker_lanes(raw, window.taper, self.hypotheses)
        window.peak, offset, window.metrics, window.good = tracker_peak(lanes, self.quality)
        enable, slot, symbol = window.gate
        window.allowed = window.symbol != 0 and enable == 1 and window.good
        window.error = offset if window.allowed else 0

        lost = False
        if window.allowed:
            if abs(window.error) <= 1:
                self.lock_run += 1
                if self.locked:
                    self.loss_run = 0
                elif self.lock_run >= self.lock_count:
                    self.locked = True
                    self.loss_run = 0
            else:
                self.lock_run = 0
                if self.locked:
                    self.loss_run += 1
                    if self.loss_run >= self.loss_count:
                        self.locked = False
                        self.lock_run = 0
                        self.loss_run = 0
                        lost = True
        window.locked = self.locked

        nominal = window.nominal + delta(window.symbol)
        if lost or window.k + 2 in self.nominal_from:
            following = nominal
        else:
            following = window.start + delta(window.symbol) + window.error
        if lost:
            self.nominal_from.add(window.k + 3)
        if window.k + 2 == len(self.windows):
            self.windows.append(Window(window.k + 2, following, (window.symbol + 2) % SYMBOLS,
                                       nominal, self.taper))

        self.closed += 1
        self.last_error = window.error

        if enable:
            points, window.exponent, window.shifts = fft_bfp(block, window.win_max, self.twiddle)
            window.powers = rb_powers(points, window.exponent)
            self.last_exponent = window.exponent
            if self.on_powers is not None:
                self.on_powers(self.index, slot, symbol, window.powers)

    def transformed(self):
        return [window for window in self.windows[:self.next_close] if window.powers is not None]

    def closed_windows(self):
        return self.windows[:self.next_close]


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

class Top:
    def __init__(self, samples=None, hypotheses=HYPOTHESES):
        self.channels = [Channel(c, hypotheses, gate=self.gate_decision) for c in range(CHANNELS)]
        for channel in self.channels:
            channel.on_powers = self.grid_powers
        self.stimulus = [np.zeros((0, 2), dtype=np.int64)] * CHANNELS
        if samples is not None:
            self.stimulus = [np.asarray(s, dtype=np.int64).reshape(-1, 2) for s in samples]
        self.run = 0
        self.tdd = [0xFFFFFFFF, 0x00FFFFFF]
        self.reflevel = 0
        self.readout_command = 0
        self.readout_result = []
        self.saturation = 0
        self.period = [0] * CHANNELS
        self.timing_valid = [False] * CHANNELS
        self.grids = [[0] * 256 for _ in range(2 * CHANNELS)]

    # gate and grid

    def tdd_enable(self, s):
        word = self.tdd[0] if s < 32 else self.tdd[1] & 0x00FFFFFF
        return (word >> (s % 32)) & 1

    def gate_decision(self, channel, window_start):
        if not self.timing_valid[channel]:
            return (0, 0, 0)
        marker = wrap32(window_start + GATE_OFFSET)
        offset = signed32(marker - self.period[channel])
        self.period[channel] = wrap32(self.period[channel] + (offset // PERIOD_SAMPLES) * PERIOD_SAMPLES)
        offset %= PERIOD_SAMPLES
        s = symbol_of_offset(offset)
        enable = self.run & self.tdd_enable(s)
        return (enable, s // SYMBOLS_PER_SLOT, s % SYMBOLS_PER_SLOT)

    def grid_powers(self, channel, slot, symbol, powers):
        reflevel = (self.reflevel >> (8 * channel)) & 0x3F
        for rb, (mantissa, exponent) in enumerate(powers):
            bank, row, lane = grid_location(slot, symbol, rb)
            bank += 2 * channel
            self.grids[bank][row], saturated = grid_update(self.grids[bank][row], lane,
                                                           mantissa, exponent, reflevel)
            if saturated:
                self.saturation |= 1 << channel

    # registers

    def status(self):
        value = 1
        for c, channel in enumerate(self.channels):
            value |= int(self.timing_valid[c]) << (4 + c)
            value |= int(channel.locked) << (8 + c)
        return value | (self.saturation << 12)

    def write(self, address, data):
        region = address >> 12
        if region == 0 and address < 0x100:
            if address == 0x01:
                self.run = data & 1
            elif address == 0x03:
                self.saturation &= ~data & 0xF
            elif address == 0x04:
                self.tdd[0] = wrap32(data)
            elif address == 0x05:
                self.tdd[1] = data & 0x00FFFFFF
            elif address == 0x06:
                self.reflevel = data & 0x3F3F3F3F
            elif address == 0x07:
                self.readout_command = data & 0x10F
                if data & 0xF:
                    self.readout_result = readout_beats(self.grids, data & 0xF, bool(data & 0x100))
        elif region == 1:
            self.channels[(address >> 10) & 3].write(address & 0x3FF, data)
        elif region == 2:
            for channel in self.channels:
                channel.write(address & 0x3FF, data)

    def read(self, address):
        region = address >> 12
        if region == 0:
            table = {0x00: TOP_ID, 0x01: self.run, 0x02: self.status(), 0x03: self.saturation,
                     0x04: self.tdd[0], 0x05: self.tdd[1], 0x06: self.reflevel,
                     0x07: self.readout_command}
            for c in range(CHANNELS):
                table[0x08 + c] = self.period[c]
            return table.get(address, 0)
        if region == 1:
            return self.channels[(address >> 10) & 3].read(address & 0x3FF)
        if region == 2:
            return self.channels[0].read(address & 0x3FF)
        return 0

    # commands

    def ssb(self, message):
        channel = (message >> 62) & 3
        slot = (message >> 60) & 3
        count = message & 0xFFFFFFFF
        self.period[channel] = wrap32(count - SLOT_OFFSETS[slot])
        self.timing_valid[channel] = True
        self.channels[channel].start(self.period[channel])

    def go(self, total):
        for c, channel in enumerate(self.channels):
            if total > len(self.stimulus[c]):
                raise ValueError("channel %d has only %d samples" % (c, len(self.stimulus[c])))
            channel.deliver(self.stimulus[c][channel.count:total])

    def readout(self, mask, clear):
        self.readout_result = []
        self.write(0x0007, (mask & 0xF) | (int(clear) << 8))
        return self.readout_result

    def execute(self, commands):
        """Run a command list. Fills the data of R commands; returns the expected beats."""
        beats = []
        for command in commands:
            op = command[0]
            if op == "W":
                self.write(command[1], command[2])
            elif op == "R":
                mask = command[3]
                command[2] = self.read(command[1]) & mask
            elif op == "S":
                self.ssb(command[1])
            elif op == "G":
                self.go(command[1])
            elif op == "O":
                beats += self.readout(command[1], command[2])
            elif op not in ("D", "E"):
                raise ValueError("unknown command %r" % (op,))
        return beats
