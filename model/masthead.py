"""Bit-exact arithmetic of Masthead-CIR: samples, correlation, accumulation, detection, records."""

from dataclasses import dataclass, field

import numpy as np

SAMPLE_WIDTH = 4
RAW_WIDTH = 6
TAPS = 127
LANES = 4
POSITIONS = 508
ACC_WIDTH = 24
RING_BITS = 1124
LANE_RING_BITS = 2 * TAPS
SPINE_RING_BITS = 108
SPINE_CONFIG_BITS = 53
SPINE_STATUS_BITS = 55
SPINE_RING_BASE = LANES * LANE_RING_BITS
DETECT_CYCLES_MAX = 1024
ADVANCE = 1
RETARD = -1


def requantize(x, width=SAMPLE_WIDTH):
    r = (x + (1 << (RAW_WIDTH - 1 - width))) >> (RAW_WIDTH - width)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(r, np.ndarray):
        return np.clip(r, low, high)
    return min(max(r, low), high)


def wrap(value, width=ACC_WIDTH):
    half = 1 << (width - 1)
    return ((value + half) & ((1 << width) - 1)) - half


# group words

def pack_group(raw_i, raw_q):
    word_i = 0
    word_q = 0
    for phase in range(LANES):
        word_i |= (raw_i[phase] & 0x3F) << (6 * phase)
        word_q |= (raw_q[phase] & 0x3F) << (6 * phase)
    return (word_q << 24) | word_i


def unpack_group(word):
    raw_i = []
    raw_q = []
    for phase in range(LANES):
        for half, out in ((0, raw_i), (24, raw_q)):
            value = (word >> (half + 6 * phase)) & 0x3F
            out.append(value - 64 if value & 0x20 else value)
    return raw_i, raw_q


def sample_stream(raw_i, raw_q):
    """Requantized samples in sample order from raw (groups x 4) arrays."""
    return (requantize(np.asarray(raw_i, dtype=np.int64)).reshape(-1),
            requantize(np.asarray(raw_q, dtype=np.int64)).reshape(-1))


# correlation

def correlate(samples, code, start, count):
    """C[n] for n = 0 .. count - 1 of a frame whose sample 0 is samples[start]."""
    taps = np.zeros(4 * (TAPS - 1) + 1, dtype=np.int64)
    taps[::4] = np.asarray(code, dtype=np.int64)
    window = np.asarray(samples[start:start + count + len(taps) - 1], dtype=np.int64)
    if len(window) < count + len(taps) - 1:
        raise ValueError("stimulus too short for the frame")
    return np.correlate(window, taps, "valid")


def symbol_starts(steps):
    starts = [0]
    for step in steps[:-1]:
        starts.append(starts[-1] + POSITIONS + step)
    return starts


def decision_group(start):
    """Group of the frame that completes the window of sample start + 507."""
    return (start + POSITIONS - 1) // 4 + TAPS - 1


def accumulate(corr_i, corr_q, steps):
    """CIR of a frame from its correlations; steps[m] is the step applied at the end of symbol m."""
    acc_i = np.zeros(POSITIONS, dtype=np.int64)
    acc_q = np.zeros(POSITIONS, dtype=np.int64)
    written_last = False
    for symbol, start in enumerate(symbol_starts(steps)):
        count = POSITIONS - 1 if steps[symbol] == RETARD else POSITIONS
        part_i = corr_i[start:start + count]
        part_q = corr_q[start:start + count]
        if symbol == 0:
            acc_i[:count] = part_i
            acc_q[:count] = part_q
        else:
            acc_i[:POSITIONS - 1] = wrap(acc_i[:POSITIONS - 1] + part_i[:POSITIONS - 1])
            acc_q[:POSITIONS - 1] = wrap(acc_q[:POSITIONS - 1] + part_q[:POSITIONS - 1])
            if count == POSITIONS:
                if written_last:
                    acc_i[-1] = wrap(acc_i[-1] + part_i[-1])
                    acc_q[-1] = wrap(acc_q[-1] + part_q[-1])
                else:
                    acc_i[-1] = part_i[-1]
                    acc_q[-1] = part_q[-1]
        if count == POSITIONS:
            written_last = True
    if not written_last:
        acc_i[-1] = 0
        acc_q[-1] = 0
    return acc_i, acc_q


def frame_cir(samples_i, samples_q, code, first_group, steps):
    length = symbol_starts(steps)[-1] + POSITIONS
    corr_i = correlate(samples_i, code, 4 * first_group, length)
    corr_q = correlate(samples_q, code, 4 * first_group, length)
    return accumulate(corr_i, corr_q, steps)


# detection

@dataclass(frozen=True)
class Settings:
    noise_first: int = 0
    noise_log2: int = 0
    noise_scale: int = 0
    peak_scale: int = 0
    search_len: int = 0
    frame_symbols: int = 0
    mag_shift: int = 0
    bist_start: int = 0

    @property
    def symbol_limit(self):
        if 0 < self.frame_symbols <= 4096:
            return self.frame_symbols
        return 4096


@dataclass(frozen=True)
class Config:
    code: tuple
    settings: Settings


def magnitude(value_i, value_q):
    a = abs(int(value_i))
    b = abs(int(value_q))
    high = max(a, b)
    low = min(a, b)
    return high + (low >> 2) + (low >> 3)


@dataclass
class Detection:
    peak_position: int
    peak: int
    noise: int
    threshold: int
    first: int
    delta: int
    first_path: int
    first_path_mag: int
    wrapped: bool
    weak: bool
    mags: list = field(repr=False)


def detect(acc_i, acc_q, settings):
    mags = [magnitude(acc_i[k], acc_q[k]) for k in range(POSITIONS)]

    peak_position = 0
    for k in range(1, POSITIONS):
        if mags[k] > mags[peak_position]:
            peak_position = k
    peak = mags[peak_position]

    log2 = min(settings.noise_log2, 6)
    total = 0
    for i in range(1 << log2):
        tap = (settings.noise_first + i) % TAPS
        total += sum(mags[4 * tap + lane] for lane in range(LANES))
    noise = total >> (log2 + 2)

    threshold = max((noise * settings.noise_scale) >> 3, (peak * settings.peak_scale) >> 8)

    width = min(settings.search_len, POSITIONS - 1)
    first = None
    for i in range(width + 1):
        k = (peak_position - width + i) % POSITIONS
        if mags[k] > threshold:
            first = k
            break
    weak = first is None
    if weak:
        first = peak_position

    a = mags[(first - 1) % POSITIONS]
    b = mags[first]
    c = mags[(first + 1) % POSITIONS]
    d = 2 * b - a - c
    delta = 0
    if d > 0:
        n = c - a
        q = min(128, (128 * abs(n)) // d)
        delta = q if n >= 0 else -q
    fp = 256 * first + delta
    wrapped = first > peak_position or fp < 0
    if wrapped:
        fp %= POSITIONS * 256
    return Detection(peak_position, peak, noise, threshold, first, delta, fp, b, wrapped, weak, mags)


# result record

@dataclass
class Events:
    lost: int = 0
    overrun: bool = False
    abandoned: bool = False


def scale(mag, shift):
    value = mag >> min(shift, 8)
    return min(value, 0xFFFF), value > 0xFFFF


def record(detection, first_group, symbols, no_sfd, settings, events=Events()):
    group_count = (first_group - TAPS if detection.wrapped else first_group) % (1 << 32)
    peak, sat_peak = scale(detection.peak, settings.mag_shift)
    first_mag, sat_first = scale(detection.first_path_mag, settings.mag_shift)
    noise, sat_noise = scale(detection.noise, settings.mag_shift)
    fields = (
        (group_count, 32),
        (detection.first_path, 17),
        (detection.peak_position, 9),
        (peak, 16),
        (first_mag, 16),
        (noise, 16),
        (symbols, 13),
        (min(events.lost, 15), 4),
        (int(events.overrun), 1),
        (int(sat_peak or sat_first or sat_noise), 1),
        (int(detection.weak), 1),
        (int(no_sfd), 1),
        (int(events.abandoned), 1),
    )
    word = 0
    for value, width in fields:
        assert 0 <= value < (1 << width)
        word = (word << width) | value
    return word


def unpack_record(word):
    names = (("group_count", 32), ("first_path", 17), ("peak_position", 9), ("peak_mag", 16),
             ("first_path_mag", 16), ("noise_mag", 16), ("symbols", 13), ("lost", 4),
             ("overrun", 1), ("saturated", 1), ("weak", 1), ("no_sfd", 1), ("abandoned", 1))
    out = {}
    shift = 128
    for name, width in names:
        shift -= width
        out[name] = (word >> shift) & ((1 << width) - 1)
    return out


def frame_record(samples_i, samples_q, config, first_group, steps, no_sfd, events=Events()):
    acc_i, acc_q = frame_cir(samples_i, samples_q, config.code, first_group, steps)
    detection = detect(acc_i, acc_q, config.settings)
    return record(detection, first_group, len(steps), no_sfd, config.settings, events)


# register ring

SETTING_FIELDS = (
    ("noise_first", 0, 7),
    ("noise_log2", 7, 3),
    ("noise_scale", 10, 8),
    ("peak_scale", 18, 8),
    ("search_len", 26, 9),
    ("frame_symbols", 35, 13),
    ("mag_shift", 48, 4),
    ("bist_start", 52, 1),
)

STATUS_FIELDS = (
    ("bist_fail", 0, 16),
    ("bist_done", 16, 1),
    ("bist_busy", 17, 1),
    ("update_pending", 18, 1),
    ("frame_active", 19, 1),
    ("detector_busy", 20, 1),
    ("record_waiting", 21, 1),
    ("fifo_overrun", 22, 1),
    ("frames_started", 23, 16),
    ("frames_lost", 39, 8),
    ("frames_abandoned", 47, 8),
)

CHIP_BITS = {0: 0b00, 1: 0b01, -1: 0b11}


def lane_base(lane):
    return LANE_RING_BITS * (LANES - 1 - lane)


def ring_image(config, status=0):
    image = 0
    for lane in range(LANES):
        for t, chip in enumerate(config.code):
            image |= CHIP_BITS[chip] << (lane_base(lane) + 2 * t)
    for name, low, width in SETTING_FIELDS:
        value = getattr(config.settings, name)
        assert 0 <= value < (1 << width)
        image |= value << (SPINE_RING_BASE + low)
    image |= status << (SPINE_RING_BASE + SPINE_CONFIG_BITS)
    return image


def ring_code(image, lane):
    code = []
    for t in range(TAPS):
        bits = (image >> (lane_base(lane) + 2 * t)) & 0b11
        code.append({0b00: 0, 0b10: 0, 0b01: 1, 0b11: -1}[bits])
    return tuple(code)


def ring_settings(image):
    values = {}
    for name, low, width in SETTING_FIELDS:
        values[name] = (image >> (SPINE_RING_BASE + low)) & ((1 << width) - 1)
    return Settings(**values)


def pack_status(**values):
    word = 0
    for name, low, width in STATUS_FIELDS:
        value = values.get(name, 0)
        assert 0 <= value < (1 << width)
        word |= value << low
    return word


def status_mask(*names):
    mask = 0
    for name, low, width in STATUS_FIELDS:
        if name in names:
            mask |= ((1 << width) - 1) << low
    return mask
