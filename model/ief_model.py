"""Bit-accurate reference model of the interference excision front end."""

import math

LANES = 2
CHANNELS = 8
HOP = 32
FRAME = 64
RING_SLOTS = 16
FLOOR_FULL = 65535
MANTISSA_BITS = 11

RESET_SETTINGS = {
    "sf": 0,
    "mode": 3,
    "hit_ratio": 31,
    "blank_ratio": 16,
    "notch_count": 2,
    "lookback": 2,
    "tag": 0,
}


# Integer arithmetic

def round_away(x):
    if x < 0:
        return -math.floor(-x + 0.5)
    return math.floor(x + 0.5)


def sat(width, x):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    return max(bottom, min(top, x))


def bitrev(k, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (k & 1)
        k >>= 1
    return result


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


# Tables

def window_table():
    w = [16384] * FRAME
    for n in range(16):
        w[n] = round_away(16384 * 0.5 * (1 - math.cos(math.pi * (n + 0.5) / 16)))
        w[63 - n] = w[n]
    return w


def sine_table():
    return [(round_away(16384 * math.cos(2 * math.pi * m / 512)),
             round_away(16384 * math.sin(2 * math.pi * m / 512)))
            for m in range(512)]


WINDOW = window_table()
SINE = sine_table()


# Spectrogram engine

def transform64(v, inverse):
    v = list(v)
    for s in range(6):
        h = 32 >> s
        for base in range(0, FRAME, 2 * h):
            for i in range(h):
                a = v[base + i]
                b = v[base + i + h]
                v[base + i] = (a[0] + b[0], a[1] + b[1])
                d = (a[0] - b[0], a[1] - b[1])
                cos, sin = SINE[8 * (i << s)]
                e = sin if inverse else -sin
                v[base + i + h] = ((d[0] * cos - d[1] * e) >> 14,
                                   (d[0] * e + d[1] * cos) >> 14)
    return [v[bitrev(k, 6)] for k in range(FRAME)]


def forward(x):
    xw = [((re * WINDOW[n]) >> 14, (im * WINDOW[n]) >> 14)
          for n, (re, im) in enumerate(x)]
    spectrum = transform64(xw, inverse=False)
    return [(sat(16, (re + 2) >> 2), sat(16, (im + 2) >> 2)) for re, im in spectrum]


def inverse(masked):
    y = transform64(masked, inverse=True)
    return [(sat(12, (y[16 + j][0] + 8) >> 4), sat(12, (y[16 + j][1] + 8) >> 4))
            for j in range(HOP)]


# Detector

FLOOR_SETTLED = 4
FLOOR_FRAMES_MAX = 16


def floor_shift(frames):
    """Step of the floor update after this many frames of the channel: 1/1, 1/2, 1/4 ... 1/32."""
    return min(frames, FLOOR_FRAMES_MAX).bit_length()


def ceil_shift(gap, shift):
    return (gap + (1 << shift) - 1) >> shift


def power_code(p):
    """16-bit code of a power: p itself below 4096, else a 5-bit exponent e
    and the 11 bits below the leading one, so that the code keeps the top 12
    bits of p and orders as p does."""
    length = p.bit_length()
    if length <= MANTISSA_BITS + 1:
        return p
    exponent = length - MANTISSA_BITS
    return (exponent << MANTISSA_BITS) | ((p >> (exponent - 1)) & ((1 << MANTISSA_BITS) - 1))


def power_value(code):
    """Power that a 16-bit code stands for."""
    exponent = code >> MANTISSA_BITS
    mantissa = code & ((1 << MANTISSA_BITS) - 1)
    if exponent == 0:
        return mantissa
    return ((1 << MANTISSA_BITS) | mantissa) << (exponent - 1)


def detect(coefficients, floors, hit_ratio, frames):
    q = [power_code(re * re + im * im) for re, im in coefficients]
    power = [power_value(code) for code in q]
    level = [power_value(code) for code in floors]
    settled = frames >= FLOOR_SETTLED
    hits = [int(settled and 4 * power[k] > hit_ratio * level[k]) for k in range(FRAME)]
    shift = floor_shift(frames)
    new_floors = []
    for k in range(FRAME):
        if power[k] < level[k]:
            moved = level[k] - ceil_shift(level[k] - power[k], shift)
        else:
            moved = level[k] + ceil_shift(power[k] - level[k], shift)
        new_floors.append(power_code(moved))
    return q, hits, new_floors, sum(power)


def frame_power(energy, running, seeded, blank_ratio):
    """Blank flag and next (running power, seeded) of one frame."""
    if not seeded:
        return 0, energy, True
    blank = int(4 * energy > blank_ratio * running)
    running = running + ((energy - running) >> 3)
    return blank, running, True


# Lane

def dechirp(cleaned, sf):
    n_points = 1 << sf
    z = []
    for n, (re, im) in enumerate(cleaned):
        cos, sin = SINE[(n * n * (256 // n_points)) % 512]
        z.append(((re * cos + im * sin) >> 14, (im * cos - re * sin) >> 14))
    return z


def symbol_transform(z, sf):
    n_points = 1 << sf
    v = list(z)
    for s in range(sf):
        h = n_points >> (s + 1)
        for base in range(0, n_points, 2 * h):
            for i in range(h):
                a = v[base + i]
                b = v[base + i + h]
                v[base + i] = (sat(16, (a[0] + b[0]) >> 1), sat(16, (a[1] + b[1]) >> 1))
                d = (a[0] - b[0], a[1] - b[1])
                cos, sin = SINE[(i << s) * (512 // n_points)]
                e = -sin
                v[base + i + h] = (sat(16, (d[0] * cos - d[1] * e) >> 15),
                                   sat(16, (d[0] * e + d[1] * cos) >> 15))
    return [v[bitrev(k, sf)] for k in range(n_points)]


def renormalize(power, n_points, kept):
    if kept == 0:
        return 0
    return min(65535, power * n_points * 32768 // kept)


def lane(cleaned, sf, input_energy):
    n_points = 1 << sf
    assert len(cleaned) == n_points
    kept = sum(re * re + im * im for re, im in cleaned)
    spectrum = symbol_transform(dechirp(cleaned, sf), sf)
    power = [re * re + im * im for re, im in spectrum]

    peak_bin = max(range(n_points), key=lambda k: (power[k], -k))
    second_bin = max((k for k in range(n_points) if k != peak_bin),
                     key=lambda k: (power[k], -k))

    if input_energy == 0 or kept >= input_energy:
        excised = 0
    else:
        excised = min(255, 256 * (input_energy - kept) // input_energy)

    return {
        "kept": kept,
        "input": input_energy,
        "peak_bin": peak_bin,
        "second_bin": second_bin,
        "metric": renormalize(power[peak_bin], n_points, kept),
        "second": renormalize(power[second_bin], n_points, kept),
        "excised": excised,
    }


# Words and records

def sample_word(channel, re, im):
    return (channel << 28) | ((re & 0xFFF) << 12) | (im & 0xFFF)


def config_word(channel, **fields):
    s = dict(RESET_SETTINGS)
    s.update(fields)
    return ((1 << 31) | (channel << 28) | (s["sf"] << 26) | (s["mode"] << 24)
            | (s["hit_ratio"] << 19) | (s["blank_ratio"] << 14)
            | (s["notch_count"] << 11) | (s["lookback"] << 8) | s["tag"])


def parse_settings(word):
    return {
        "sf": (word >> 26) & 3,
        "mode": (word >> 24) & 3,
        "hit_ratio": (word >> 19) & 31,
        "blank_ratio": (word >> 14) & 31,
        "notch_count": (word >> 11) & 7,
        "lookback": min(4, (word >> 8) & 7),
        "tag": word & 0xFF,
    }


def settings_field(s):
    return ((s["sf"] << 26) | (s["mode"] << 24) | (s["hit_ratio"] << 19)
            | (s["blank_ratio"] << 14) | (s["notch_count"] << 11)
            | (s["lookback"] << 8) | s["tag"])


def result_record(channel, lane_index, seq, result):
    return ((channel << 60) | (lane_index << 58) | (seq << 56)
            | (result["peak_bin"] << 48) | (result["second_bin"] << 40)
            | (result["metric"] << 24) | (result["second"] << 8) | result["excised"])


def status_record(channel, settings):
    return (1 << 63) | (channel << 60) | (settings_field(settings) << 32)


def window_frames(s, n_points):
    return s // HOP, (s + n_points - 1) // HOP


# Stream model

class Frame:
    def __init__(self, coefficients, hits, blank, word_index):
        self.coefficients = coefficients
        self.hits = hits
        self.blank = blank
        self.word_index = word_index


class Channel:
    def __init__(self, lanes):
        self.lanes = lanes
        self.floors = [FLOOR_FULL] * FRAME
        self.floor_frames = 0
        self.settings = dict(RESET_SETTINGS)
        self.epoch = 0
        self.restart()

    def restart(self):
        self.samples = []
        self.power_sum = [0]
        self.frames = {}
        self.running = 0
        self.seeded = False
        self.next_window = [0] * self.lanes

    def sample(self, n):
        if n < 0:
            return (0, 0)
        return self.samples[n]


class Model:
    """Expected records of a word sequence, as (segment, epoch, record) tuples."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.segment = 0
        self.word_index = 0
        self.results = []
        self.clear()

    def clear(self):
        self.channels = [Channel(self.lanes) for _ in range(CHANNELS)]

    def reset_core(self):
        self.segment += 1
        self.clear()

    def push(self, word):
        self.word_index += 1
        channel = (word >> 28) & 7
        if word >> 31:
            return self.configure(channel, word)
        re = to_signed(word >> 12, 12)
        im = to_signed(word, 12)
        return self.accept(channel, re, im)

    def configure(self, number, word):
        channel = self.channels[number]
        channel.settings = parse_settings(word)
        channel.epoch += 1
        channel.restart()
        return [(self.segment, channel.epoch, status_record(number, channel.settings))]

    def accept(self, number, re, im):
        channel = self.channels[number]
        channel.samples.append((re, im))
        channel.power_sum.append((channel.power_sum[-1] + re * re + im * im) & 0xFFFFFFFF)

        count = len(channel.samples)
        if count < 48 or (count - 48) % HOP:
            return []
        b = (count - 48) // HOP
        self.complete_frame(number, b)
        return self.finish_windows(number, b)

    def complete_frame(self, number, b):
        channel = self.channels[number]
        settings = channel.settings
        x = [channel.sample(HOP * b - 16 + n) for n in range(FRAME)]
        coefficients = forward(x)
        _, hits, channel.floors, energy = detect(coefficients, channel.floors,
                                                 settings["hit_ratio"], channel.floor_frames)
        channel.floor_frames = min(channel.floor_frames + 1, FLOOR_FRAMES_MAX)
        blank, channel.running, channel.seeded = frame_power(
            energy, channel.running, channel.seeded, settings["blank_ratio"])
        channel.frames[b] = Frame(coefficients, hits, blank, self.word_index)
        channel.frames.pop(b - RING_SLOTS, None)

    def finish_windows(self, number, b):
        channel = self.channels[number]
        n_points = 1 << (channel.settings["sf"] + 5)
        records = []
        for k in range(self.lanes):
            m = channel.next_window[k]
            s = m * n_points + k * n_points // self.lanes
            if window_frames(s, n_points)[1] != b:
                continue
            result = self.window(number, s)
            result.update(channel=number, lane=k, window=m, segment=self.segment)
            self.results.append(result)
            records.append((self.segment, channel.epoch,
                            result_record(number, k, m % 4, result)))
            channel.next_window[k] = m + 1
        return records

    def window(self, number, s):
        channel = self.channels[number]
        settings = channel.settings
        n_points = 1 << (settings["sf"] + 5)
        f0, f1 = window_frames(s, n_points)
        notching = settings["mode"] & 1
        blanking = settings["mode"] & 2

        notched = [False] * FRAME
        if notching and settings["notch_count"]:
            first = max(f0 - settings["lookback"], 0)
            for k in range(FRAME):
                count = sum(channel.frames[f].hits[k] for f in range(first, f1 + 1))
                notched[k] = count >= settings["notch_count"]

        cleaned = []
        blanked_frames = 0
        for f in range(f0, f1 + 1):
            frame = channel.frames[f]
            blanked = blanking and frame.blank
            if blanked:
                blanked_frames += 1
            masked = [(0, 0) if blanked or notched[k] else frame.coefficients[k]
                      for k in range(FRAME)]
            cleaned.extend(inverse(masked))
        cleaned = cleaned[s - HOP * f0: s - HOP * f0 + n_points]

        input_energy = (channel.power_sum[s + n_points] - channel.power_sum[s]) & 0xFFFFFFFF
        result = lane(cleaned, settings["sf"] + 5, input_energy)
        result.update(notched=sum(notched), blanked=blanked_frames)
        return result
