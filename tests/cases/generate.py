#!/usr/bin/env python3
"""Writes the bench cases in tests/cases/<run>/ from the reference model."""

import os
import sys
from dataclasses import dataclass, field, replace

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import control  # noqa: E402
from control import (DETECT, END, HOLD, RING_LOAD, RING_UPDATE, SFD, STEP_ADVANCE,  # noqa: E402
                     STEP_BOTH, STEP_RETARD, UNCHECKED, Event, Timeline)
from masthead import (ADVANCE, LANES, POSITIONS, RETARD, TAPS, Config, Settings, detect,  # noqa: E402
                      decision_group, frame_cir, lane_base, pack_group, record, ring_code,
                      ring_image, ring_settings, sample_stream, symbol_starts, unpack_record, wrap)

# codes

def m_sequence(taps, seed=1):
    """Maximal-length sequence of a 7-bit shift register with the given taps, as +1 and -1."""
    state = seed
    chips = []
    for _ in range(TAPS):
        chips.append(1 if state & 1 else -1)
        feedback = 0
        for tap in taps:
            feedback ^= (state >> (7 - tap)) & 1
        state = (state >> 1) | (feedback << 6)
    return tuple(chips)


CODE_X = m_sequence((7, 6))
CODE_Y = tuple(0 if t % 9 == 4 else chip for t, chip in enumerate(m_sequence((7, 4))))
CODE_Z = m_sequence((7, 3))
assert len({CODE_X, CODE_Y, CODE_Z}) == 3

# The three sequences share their sign at many chips (chip 64 is -1 in all of them), so the
# drift run weights every chip opposite to code X and reaches the other arm of each chip.
CODE_X_INVERTED = tuple(-chip for chip in CODE_X)

BASE = Settings(noise_first=80, noise_log2=4, noise_scale=24, peak_scale=64, search_len=64,
                frame_symbols=16, mag_shift=1)


def decode(image):
    code = ring_code(image, 0)
    for lane in range(1, 4):
        assert ring_code(image, lane) == code, "lanes hold different codes"
    return Config(code, ring_settings(image))


def image_of(config, zero_as_ten=False):
    image = ring_image(config)
    if zero_as_ten:
        # write half of the zero chips as 10, which the lanes must also read as 0
        for lane in range(4):
            for t, chip in enumerate(config.code):
                if chip == 0 and t % 2 == 0:
                    image |= 0b10 << (lane_base(lane) + 2 * t)
        assert decode(image) == config
    return image


# the air: preambles through multipath channels plus noise

@dataclass
class Channel:
    paths: list  # (delay in samples from the first path, complex amplitude in raw LSB)

    def scaled(self, factor):
        return Channel([(d, a * factor) for d, a in self.paths])


MULTIPATH = Channel([(0.3, 6 * np.exp(0.4j)), (3.6, 13 * np.exp(2.1j)), (7.8, 8 * np.exp(-1.3j)),
                     (14.2, 5 * np.exp(0.9j)), (29.5, 3 * np.exp(-2.6j))])
# first path a little before the peak, for the wrap cases
CLOSE = Channel([(-0.3, 6 * np.exp(-0.7j)), (5.0, 14 * np.exp(1.2j)), (9.4, 6 * np.exp(2.9j))])
LATE_CLOSE = Channel([(0.3, 6 * np.exp(-0.7j))] + CLOSE.paths[1:])


class Air:
    def __init__(self, groups, seed, sigma):
        self.groups = groups
        rng = np.random.RandomState(seed)
        count = 4 * groups
        self.signal = (rng.standard_normal(count) + 1j * rng.standard_normal(count)) * sigma

    def preamble(self, code, starts, channel, begin=0, stop=None):
        """Adds symbols starting at the given absolute samples, with chips from begin to stop."""
        count = len(self.signal)
        pulse_width = 0.6
        chips = np.zeros(count, dtype=complex)
        for start in starts:
            for t, chip in enumerate(code):
                k = start + 4 * t
                if max(begin, 0) <= k < count and (stop is None or k < stop):
                    chips[k] = chip
        for delay, amplitude in channel.paths:
            whole = int(np.floor(delay))
            fraction = delay - whole
            offsets = np.arange(-3, 5)
            kernel = np.exp(-0.5 * ((offsets - fraction) / pulse_width) ** 2) * amplitude
            shaped = np.convolve(chips, kernel)[3:3 + count]
            self.signal += np.roll(shaped, whole)

    def raw(self):
        raw_i = np.clip(np.round(self.signal.real), -32, 31).astype(np.int64).reshape(-1, 4)
        raw_q = np.clip(np.round(self.signal.imag), -32, 31).astype(np.int64).reshape(-1, 4)
        return raw_i, raw_q


# run description

CANDIDATES = control.CANDIDATES_BEFORE + control.CANDIDATES_AFTER + 1

CAPACITY = 36000

@dataclass
class Run:
    name: str
    groups: int
    seed: int
    sigma: float
    rings: list
    events: list = field(default_factory=list)
    drains: list = field(default_factory=list)
    marks: object = None
    air: Air = None

    def __post_init__(self):
        self.air = Air(CAPACITY, self.seed, self.sigma)
        self.events.append(Event(16, RING_UPDATE, UNCHECKED))

    def add(self, time, kind, arg=0):
        self.events.append(Event(time, kind, arg))


def decisions(detect, steps):
    """Nominal bench time of each decision point of a frame (G0 taken as g_detect)."""
    return [detect + decision_group(s) for s in symbol_starts(steps)]


def request_time(detect, steps, symbol, early=False):
    """A time well inside symbol `symbol`, clear of both neighbouring decision points."""
    points = decisions(detect, steps)
    return points[symbol] - (70 if early else 57)


def transmit(run, code, detect, steps, channel, position=96, before=3, after=1, begin=0, stop=None):
    """Preamble aligned so that delay 0 of the channel is at `position` for the middle candidate."""
    centre = detect - 5
    starts_rx = symbol_starts(steps + [0] * after)
    origin = 4 * centre + position
    starts = [origin - POSITIONS * k for k in range(before, 0, -1)] + [origin + s for s in starts_rx]
    run.air.preamble(code, starts, channel, begin, stop)


def last_group_time(detect, steps):
    return decisions(detect, steps)[-1]


def place(run, detect, add):
    """Earliest time from `detect` at which the events that `add` puts there keep every margin."""
    while True:
        count = len(run.events)
        add(detect)
        try:
            timeline = Timeline(run.events, run.rings, decode, run.drains)
            timeline.run()
            if not timeline.lost_times:
                return detect
        except AssertionError:
            pass
        del run.events[count:]
        detect += 20


def ended_frame(run, steps):
    """Events of a frame that ends by sync_sfd in its last symbol, with its step requests."""
    def add(detect):
        run.add(detect, DETECT)
        run.add(request_time(detect, steps, len(steps) - 1, early=True), SFD)
        for symbol, step in enumerate(steps):
            if step:
                run.add(request_time(detect, steps, symbol), STEP_ADVANCE if step > 0 else STEP_RETARD)
    return add


# runs

def run_workload():
    config = Config(CODE_X, BASE)
    run = Run("workload", 10600, 11, 4.5, [image_of(config)])
    detect = 200
    steps = [0] * 16
    while len([e for e in run.events if e.kind == DETECT]) < 4:
        run.add(detect, DETECT)
        stop = 4 * (last_group_time(detect, steps) + 1)
        transmit(run, config.code, detect, steps, MULTIPATH, before=2, stop=stop)
        detect = last_group_time(detect, steps) + 14 + control.DRAIN_GROUPS + control.MARGIN + 1
    return run


def run_idle():
    run = Run("idle", 4000, 12, 4.5, [image_of(Config(CODE_X, BASE))])
    return run


def run_detection():
    config = Config(CODE_X, replace(BASE, frame_symbols=2, mag_shift=0))
    run = Run("detection", 2000, 13, 4.5, [image_of(config)])
    run.add(300, DETECT)
    transmit(run, config.code, 300, [0, 0], MULTIPATH.scaled(1.5))
    return run


def run_drift():
    config = Config(CODE_X_INVERTED, replace(BASE, mag_shift=2))
    run = Run("drift", 9000, 14, 4.5, [image_of(config)])
    frames = []

    # every offset mod 4, consecutive boundaries, two requests and a step on the last symbol
    steps = [ADVANCE] * 4 + [0] + [RETARD] * 4 + [ADVANCE, 0, 0, ADVANCE, 0, RETARD, ADVANCE]
    detect = 200
    run.add(detect, DETECT)
    for symbol, step in enumerate(steps):
        if symbol == 9:
            run.add(request_time(detect, steps, symbol, early=True), STEP_RETARD)
        if symbol == 11:
            run.add(request_time(detect, steps, symbol), STEP_BOTH)
        if symbol == 12:
            run.add(request_time(detect, steps, symbol, early=True), STEP_ADVANCE)
            run.add(request_time(detect, steps, symbol), STEP_BOTH)
            continue
        if step:
            run.add(request_time(detect, steps, symbol), STEP_ADVANCE if step > 0 else STEP_RETARD)
    frames.append((detect, steps))

    # retard at the end of symbol 0, so position 507 is first written in symbol 1
    steps = [RETARD, RETARD, ADVANCE, 0, RETARD, 0, 0, RETARD]
    detect = last_group_time(200, frames[0][1]) + 1100
    run.add(detect, DETECT)
    run.add(request_time(detect, steps, 7, early=True), SFD)
    for symbol, step in enumerate(steps):
        if step:
            run.add(request_time(detect, steps, symbol), STEP_ADVANCE if step > 0 else STEP_RETARD)
    frames.append((detect, steps))

    # retard at the end of symbol 0 and on the only other symbol of a two-symbol frame
    steps = [RETARD, RETARD]
    detect = last_group_time(*frames[1]) + 1100
    run.add(detect, DETECT)
    run.add(request_time(detect, steps, 0), STEP_RETARD)
    run.add(request_time(detect, steps, 1), STEP_RETARD)
    run.add(request_time(detect, steps, 1) + 2, SFD)
    frames.append((detect, steps))

    for detect, steps in frames:
        transmit(run, config.code, detect, steps, MULTIPATH, before=2)
    return run


# Paths on every fourth sample over 60 samples, aligned so that for every candidate one of them
# falls on position 507.
COMB = Channel([(4.0 * k, 2.0) for k in range(16)])
COMB_POSITION = 479


def run_backtoback():
    # the noise window is tap 126 (positions 504 to 507), so that noise_mag shows position 507
    strong = Config(CODE_X, replace(BASE, noise_first=TAPS - 1, noise_log2=0, frame_symbols=8,
                                    mag_shift=2))
    run = Run("backtoback", 12000, 15, 4.0, [image_of(strong)])
    loud = MULTIPATH.scaled(2.0)
    faint = MULTIPATH.scaled(0.35)

    # strong frame, then a weak one started just after the strong frame's last group
    steps8 = [0] * 8
    detect = 200
    run.add(detect, DETECT)
    last = last_group_time(detect, steps8)
    stop = 4 * (last - 14)
    transmit(run, strong.code, detect, steps8, loud, stop=stop)
    drain = last + 10
    run.add(drain, DETECT)
    run.drains.append(drain)
    steps2 = [0, 0]
    run.add(request_time(drain, steps2, 1), SFD)
    transmit(run, strong.code, drain, steps2, faint, position=150, begin=stop)

    # strong frame, a gap, then a weak short frame
    detect = last_group_time(drain, steps2) + 1100
    run.add(detect, DETECT)
    steps4 = [0] * 4
    run.add(request_time(detect, steps4, 3), SFD)
    transmit(run, strong.code, detect, steps4, loud, before=2, after=0)
    weak = last_group_time(detect, steps4) + 1300
    run.add(weak, DETECT)
    run.add(request_time(weak, steps2, 1), SFD)
    transmit(run, strong.code, weak, steps2, faint, position=200, before=1)

    # A detect in symbol 2 abandons the frame and restarts it in the same buffer, with the
    # abandoned frame's correlations in flight. That frame has written position 507 twice, and
    # the restarted one retards at the end of symbol 0, so its first write of 507 (symbol 1)
    # must store the correlation alone.
    first = last_group_time(weak, steps2) + 1100
    run.add(first, DETECT)
    restart = request_time(first, [0] * 8, 2)
    run.add(restart, DETECT)
    steps3 = [RETARD, 0, 0]
    run.add(request_time(restart, steps3, 0), STEP_RETARD)
    run.add(request_time(restart, steps3, 2), SFD)
    transmit(run, strong.code, first, [0] * 2, COMB, position=COMB_POSITION, before=2, after=0)
    transmit(run, strong.code, restart, steps3, MULTIPATH, position=300, before=0)

    # res_ready low while three frames finish, so the fourth finds both buffers busy
    g1 = last_group_time(restart, steps3) + 1100
    span = control.DRAIN_GROUPS + 14 + control.MARGIN + 1
    g2 = last_group_time(g1, steps2) + span
    g3 = g1 + 454 + control.DETECT_GROUPS + control.MARGIN + 10
    g4 = last_group_time(g3, steps2) + span
    hold_end = g4 + 300
    run.add(g1 + 100, HOLD, hold_end - (g1 + 100))
    for g in (g1, g2, g3):
        run.add(g, DETECT)
        run.add(request_time(g, steps2, 1), SFD)
        transmit(run, strong.code, g, steps2, MULTIPATH, before=1)
    run.add(g4, DETECT)
    return run


def run_ring():
    first = Config(CODE_X, replace(BASE, frame_symbols=48, mag_shift=1))
    second = Config(CODE_Y, replace(BASE, frame_symbols=48, mag_shift=1))
    third = Config(CODE_Z, replace(BASE, frame_symbols=48, noise_first=100, noise_log2=3,
                                   noise_scale=40, peak_scale=100, search_len=40, mag_shift=2))
    sweeps = [Config(CODE_X, third.settings), Config(CODE_Y, third.settings),
              Config(CODE_X, third.settings)]
    rings = [image_of(first), image_of(second, zero_as_ten=True), image_of(third)]
    rings += [image_of(c) for c in sweeps]
    run = Run("ring", 31500, 16, 4.5, rings)
    run.events[0] = Event(16, RING_UPDATE, 0)
    load = control.LOAD_GROUPS
    gap = control.RING_GAP_GROUPS
    snapshot = 1

    def frame(detect, symbols, code, channel=MULTIPATH, position=96):
        steps = [0] * symbols
        run.add(detect, DETECT)
        run.add(request_time(detect, steps, symbols - 1), SFD)
        transmit(run, code, detect, steps, channel, position=position, before=2)
        return last_group_time(detect, steps)

    run.add(100, RING_LOAD, 1)
    frame(300, 4, first.code)

    # update during a long frame, then a status read shifted while it ends
    end = frame(3000, 40, first.code)
    update = 100 + load + gap
    run.add(update, RING_UPDATE, snapshot)
    snapshot += 1
    run.add(update + gap, RING_LOAD, 2)
    assert 3000 < update < end < update + gap + load
    frame(end + 200, 8, second.code)

    # update while a frame is detected
    load_done = update + gap + load
    detect3 = load_done + gap - 2 - 379 - 14 - control.DRAIN_GROUPS
    frame(detect3, 2, second.code)
    update = detect3 + 379 + 14 + control.DRAIN_GROUPS + 5
    assert update >= load_done + gap
    run.add(update, RING_UPDATE, snapshot)
    snapshot += 1
    run.add(update + gap, RING_LOAD, 3)
    frame(update + 100, 4, third.code, position=180)

    # updates close to sync_detect, either outcome legal
    sweep(run, update + gap + load + gap, RING_OFFSETS, 3, snapshot,
          [c.code for c in sweeps])
    assert len(sweeps) == len(RING_OFFSETS)
    return run


RING_OFFSETS = (4, 7, 10)
SWEEP_OFFSETS = (2, 3, 5, 6, 8)


def sweep(run, update, offsets, image, snapshot, codes):
    """Updates `offset` groups before a two-symbol frame, each after its own ring load."""
    gap = control.RING_GAP_GROUPS
    steps = [0, 0]
    for index, offset in enumerate(offsets):
        if index:
            update += gap + control.LOAD_GROUPS + gap
        last = index == len(offsets) - 1
        run.add(update, RING_UPDATE, UNCHECKED if last else snapshot)
        if not last:
            snapshot += 1
            run.add(update + gap, RING_LOAD, image + index + 1)
        detect = update + offset
        run.add(detect, DETECT)
        run.add(request_time(detect, steps, 1), SFD)
        transmit(run, codes[index], detect, steps, MULTIPATH, before=2)


def run_ringsweep():
    settings = replace(BASE, frame_symbols=8)
    codes = [CODE_X, CODE_Z, CODE_Y] * 3
    configs = [Config(code, settings) for code in codes[:len(SWEEP_OFFSETS) + 1]]
    run = Run("ringsweep", 30000, 19, 4.5, [image_of(c) for c in configs])
    run.events[0] = Event(16, RING_UPDATE, 0)
    run.add(100, RING_LOAD, 1)
    first = 100 + control.LOAD_GROUPS + control.RING_GAP_GROUPS
    sweep(run, first, SWEEP_OFFSETS, 1, 1, codes[1:])
    return run


def wrap_marks(detection):
    """Mark 0: first path at position 0. Mark 1: group count less 127."""
    return [mark for mark, hit in ((0, detection.first == 0), (1, detection.wrapped)) if hit]


def run_wrap():
    config = Config(CODE_X, replace(BASE, frame_symbols=2, search_len=20, mag_shift=0))
    run = Run("wrap", 22200, 17, 4.0, [image_of(config)], marks=wrap_marks)
    steps = [0, 0]
    spacing = 1420
    for index in range(15):
        detect = 200 + spacing * index
        run.add(detect, DETECT)
        # candidate i puts the first path at 4 (index - i); the fraction alternates the fit's sign
        channel = CLOSE if index % 2 == 0 else LATE_CLOSE
        transmit(run, config.code, detect, steps, channel.scaled(1.4),
                 position=4 * (index - 7) % POSITIONS, before=2)
    return run


def run_sfd():
    config = Config(CODE_X, replace(BASE, frame_symbols=64, mag_shift=0))
    run = Run("sfd", 12200, 18, 4.0, [image_of(config)])

    detect = 200
    steps = [0, 0, 0, RETARD]
    run.add(detect, DETECT)
    run.add(request_time(detect, steps, 3, early=True), STEP_RETARD)
    run.add(request_time(detect, steps, 3), SFD)
    transmit(run, config.code, detect, steps, MULTIPATH)
    stray = last_group_time(detect, steps) + 600
    run.add(stray, SFD)

    detect = stray + 600
    run.add(detect, DETECT)
    run.add(request_time(detect, [0], 0), SFD)
    transmit(run, config.code, detect, [0], MULTIPATH, position=250)

    detect = last_group_time(detect, [0]) + 1100
    steps = [0] * 64
    run.add(detect, DETECT)
    transmit(run, config.code, detect, steps, Channel([(0.0, 45 * np.exp(0.25j * np.pi))]), before=1)
    return run


# The noise window of the edge run is taps 126 and 0 (positions 504 to 507 and 0 to 3), and
# noise_scale 0 keeps it out of the threshold, so noise_mag shows the CIR on both sides of
# the symbol boundary.
EDGE = Settings(noise_first=TAPS - 1, noise_log2=1, noise_scale=0, peak_scale=64, search_len=64,
                frame_symbols=16, mag_shift=0)
EDGE_TARGETS = (475, 507)
EDGE_SPACING = 974
# each of the four offsets mod 4 meets each of the three symbol lengths once
EDGE_STEPS = [0, ADVANCE, 0, ADVANCE, 0, ADVANCE, 0, ADVANCE, RETARD, RETARD, RETARD, RETARD, 0]
# last symbols at offsets 1, 2 and 3 with a retard, an advance and no step
EDGE_ENDINGS = ([ADVANCE, RETARD], [ADVANCE, ADVANCE, ADVANCE], [RETARD, 0])
# raw components of a 29 + 29j path: both requantizer limits and the values just inside them
SATURATING = Channel([(0.0, 29 * np.sqrt(2) * np.exp(0.25j * np.pi))])


def edge_marks(detection):
    """Mark m: first path at position EDGE_TARGETS[m]."""
    return [m for m, target in enumerate(EDGE_TARGETS)
            if detection.first == target and not detection.weak]


def run_edge():
    config = Config(CODE_X, EDGE)
    run = Run("edge", 20000, 20, 4.0, [image_of(config)], marks=edge_marks)
    two = [0, 0]

    # transmit aligns the path for candidate 7, and candidate i puts the first path of frame k
    # at 475 + 4 (k - i), so frame i fits at 475 and frame i + 8 at 507, across 507 and 0.
    # The frames are EDGE_SPACING groups apart, a whole number of core cycles to within 4 ps,
    # so they all meet the clock crossing at the same phase and the same candidate applies.
    span = EDGE_TARGETS[-1] - EDGE_TARGETS[0]
    for k in range(CANDIDATES + span // 4):
        detect = 200 + EDGE_SPACING * k
        assert place(run, detect, ended_frame(run, two)) == detect
        position = (EDGE_TARGETS[0] + 4 * (k - 7)) % POSITIONS
        transmit(run, config.code, detect, two, LATE_CLOSE.scaled(1.4), position=position, before=2)
    detect = last_group_time(detect, two) + 14 + control.DRAIN_GROUPS + control.MARGIN + 1

    # boundaries at every offset and length, then frames that end at other offsets
    for steps in (EDGE_STEPS,) + EDGE_ENDINGS:
        detect = place(run, detect, ended_frame(run, steps))
        transmit(run, config.code, detect, steps, MULTIPATH, before=2)
        detect = last_group_time(detect, steps) + 14 + control.DRAIN_GROUPS + control.MARGIN + 1

    # requantizer limits on both sides, with the strong samples in each phase in turn
    for phase in range(4):
        detect = place(run, detect, ended_frame(run, two))
        transmit(run, config.code, detect, two, SATURATING, position=96 + phase, before=2)
        detect = last_group_time(detect, two) + 14 + control.DRAIN_GROUPS + control.MARGIN + 1
    return run


# Settings beyond their ranges: noise_first 127 reads as 0, noise_log2 7 as 6, search_len 511
# as 507, and in the second image mag_shift 12 as 8.
LIMITS = Settings(noise_first=127, noise_log2=7, noise_scale=40, peak_scale=100, search_len=511,
                  frame_symbols=2, mag_shift=0)
LIMITS_SHIFTED = replace(LIMITS, mag_shift=12)
# a weak path 100 samples before a strong one and nothing after it, so that the search goes
# round the CIR from just after the peak and finds the weak path while it still reads
AHEAD = Channel([(0.0, 9 * np.exp(0.8j)), (100.0, 15 * np.exp(-0.4j))])
LIMITS_AHEAD = 100


def run_limits():
    configs = [Config(CODE_Z, LIMITS), Config(CODE_Z, LIMITS_SHIFTED)]
    run = Run("limits", 3000, 21, 4.0, [image_of(c) for c in configs])
    run.add(100, RING_LOAD, 1)
    update = 100 + control.LOAD_GROUPS + control.RING_GAP_GROUPS
    run.add(update, RING_UPDATE, UNCHECKED)
    two = [0, 0]
    detect = 200
    frames = ((AHEAD, 150), (MULTIPATH.scaled(1.5), 300), (MULTIPATH.scaled(1.5), 300))
    for index, (channel, position) in enumerate(frames):
        if index == 2:
            detect = update + 100
        run.add(detect, DETECT)
        transmit(run, CODE_Z, detect, two, channel, position=position, before=2)
        detect = last_group_time(detect, two) + 14 + control.DRAIN_GROUPS + control.MARGIN + 1
    return run


def window_noise(mags, first, log2):
    """Noise floor of a window of 2^log2 taps from tap `first`, with no limit on log2."""
    total = sum(mags[4 * ((first + i) % TAPS) + lane] for i in range(1 << log2) for lane in range(LANES))
    return total >> (log2 + 2)


# Cases built straight from the model, without the timeline: the bench replays their frames
# at times of its own, around ring resets, or repeats their stimulus.

ZERO = Config((0,) * TAPS, Settings())

# The two images of the ring reset sweep differ in every lane's code and in the detector
# settings, so a record that mixes them, or takes zeros in some segments, matches neither set.
RESET_FIRST = Config(CODE_X, replace(BASE, frame_symbols=60, mag_shift=1))
RESET_SECOND = Config(CODE_Z, replace(BASE, frame_symbols=60, noise_first=100, noise_log2=3,
                                      noise_scale=40, peak_scale=100, search_len=40, mag_shift=2))
# The image held before a ring reset stops its frames at two symbols, and the zero image
# taken by an update after the reset lets the frame run on to sync_sfd in symbol 3.
RESET_HELD = Config(CODE_Y, replace(BASE, frame_symbols=2, mag_shift=1))


@dataclass
class DirectFrame:
    detect: int
    sfd: object
    outcomes: list  # (config, steps, no_sfd) for each legal outcome, at most two


def write_direct(name, rings, raw_i, raw_q, frames, end):
    """A case whose candidates come from the model for each frame's outcomes."""
    samples_i, samples_q = sample_stream(raw_i, raw_q)
    events = [Event(16, RING_UPDATE, UNCHECKED)]
    expect = []
    index = []
    for frame in frames:
        events.append(Event(frame.detect, DETECT))
        if frame.sfd is not None:
            events.append(Event(frame.sfd, SFD))
        first = len(expect)
        for config, steps, no_sfd in frame.outcomes:
            for g0 in range(frame.detect - control.CANDIDATES_BEFORE,
                            frame.detect + control.CANDIDATES_AFTER + 1):
                acc_i, acc_q = frame_cir(samples_i, samples_q, config.code, g0, steps)
                expect.append(record(detect(acc_i, acc_q, config.settings), g0, len(steps), no_sfd,
                                     config.settings))
        flags = 1 if len(frame.outcomes) == 2 else 0
        index.append((flags << 56) | (frame.detect << 32) | (first << 16) | (len(expect) - 1))
    index.append((1 << 64) - 1)
    events.append(Event(end, END))

    folder = os.path.join(HERE, name)
    os.makedirs(folder, exist_ok=True)
    words = [pack_group(i, q) for i, q in zip(raw_i.tolist(), raw_q.tolist())]
    write_lines(os.path.join(folder, "stim.hex"), words, 12)
    write_lines(os.path.join(folder, "events.hex"), [e.word() for e in events], 16)
    write_lines(os.path.join(folder, "rings.hex"), rings, 281)
    write_lines(os.path.join(folder, "expect.hex"), expect, 32)
    write_lines(os.path.join(folder, "frames.hex"), index, 16)
    write_lines(os.path.join(folder, "status.hex"), [0, 0], 14)
    write_lines(os.path.join(folder, "marks.hex"), [0] * len(frames), 16)
    return expect


def run_ringreset():
    groups = 12000
    run = Run("ringreset", groups, 22, 4.5, [])
    both = [(RESET_FIRST, 96), (RESET_SECOND, 250)]
    frames = []

    # a long frame that outlasts a ring load, then a short one, each with either image
    long_steps = [0] * 60
    detect = 200
    for config, position in both:
        transmit(run, config.code, detect, long_steps, MULTIPATH, position=position, before=2)
    frames.append(DirectFrame(detect, None, [(c, long_steps, True) for c, _ in both]))

    short_steps = [0, 0]
    detect = last_group_time(detect, long_steps) + 1100
    for config, position in both:
        transmit(run, config.code, detect, short_steps, MULTIPATH, position=position, before=2)
    sfd = request_time(detect, short_steps, 1)
    frames.append(DirectFrame(detect, sfd, [(c, short_steps, False) for c, _ in both]))

    # the held image ends at its limit before the sync_sfd, the zero image at the sync_sfd
    four = [0] * 4
    detect = last_group_time(detect, short_steps) + 1100
    transmit(run, RESET_HELD.code, detect, four, MULTIPATH, before=2)
    sfd = request_time(detect, four, 3)
    frames.append(DirectFrame(detect, sfd, [(RESET_HELD, [0, 0], True), (ZERO, four, False)]))

    raw_i, raw_q = run.air.raw()
    rings = [image_of(RESET_FIRST), image_of(RESET_SECOND), image_of(RESET_HELD)]
    expect = write_direct("ringreset", rings, raw_i[:groups], raw_q[:groups], frames, groups)

    # every outcome must give its own record for every candidate
    fields = [unpack_record(word) for word in expect]
    for frame in range(len(frames)):
        first = fields[30 * frame:30 * frame + CANDIDATES]
        second = fields[30 * frame + CANDIDATES:30 * frame + 2 * CANDIDATES]
        assert not set(map(str, first)) & set(map(str, second)), f"ringreset: frame {frame} outcomes meet"
    assert fields[2 * 30 + CANDIDATES]["weak"] and fields[2 * 30 + CANDIDATES]["symbols"] == 4
    return f"ringreset: {groups} groups, {len(frames)} frames, {len(expect)} candidate lines"


# The frame limit case holds one symbol period of stimulus (127 groups), which the bench
# repeats from group 0 to the end of the case, so the preamble outlasts a frame of 4,097
# symbols.
LIMIT_PERIOD = TAPS
LIMIT_SYMBOLS = 4096
LIMIT_CONFIG = Config(CODE_X, replace(BASE, frame_symbols=LIMIT_SYMBOLS + 1, mag_shift=8))


def run_framelimit():
    detect = 200
    end = last_group_time(detect, [0] * LIMIT_SYMBOLS) + 1200
    # np.roll in Air.preamble wraps the paths round the period, as the repeated stream does
    air = Air(LIMIT_PERIOD, 23, 4.5)
    air.preamble(LIMIT_CONFIG.code, [96 - POSITIONS, 96], MULTIPATH)
    period_i, period_q = air.raw()

    # the stream the bench plays, for the model only
    repeats = -(-end // LIMIT_PERIOD)
    samples_i, samples_q = sample_stream(np.tile(period_i, (repeats, 1))[:end],
                                         np.tile(period_q, (repeats, 1))[:end])

    steps = [0] * LIMIT_SYMBOLS
    expect = []
    for g0 in range(detect - control.CANDIDATES_BEFORE, detect + control.CANDIDATES_AFTER + 1):
        acc_i, acc_q = frame_cir(samples_i, samples_q, LIMIT_CONFIG.code, g0, steps)
        expect.append(record(detect_cir(acc_i, acc_q), g0, LIMIT_SYMBOLS, True, LIMIT_CONFIG.settings))

    # a frame that ran one symbol more must give another record
    longer = [0] * (LIMIT_SYMBOLS + 1)
    assert last_group_time(detect + control.CANDIDATES_AFTER, longer) < end
    for lead, g0 in enumerate(range(detect - control.CANDIDATES_BEFORE, detect + control.CANDIDATES_AFTER + 1)):
        acc_i, acc_q = frame_cir(samples_i, samples_q, LIMIT_CONFIG.code, g0, longer)
        extra = record(detect_cir(acc_i, acc_q), g0, LIMIT_SYMBOLS + 1, True, LIMIT_CONFIG.settings)
        assert (extra ^ expect[lead]) >> 22, "framelimit: one more symbol leaves the magnitudes alike"
    fields = [unpack_record(word) for word in expect]
    assert all(r["no_sfd"] and r["symbols"] == LIMIT_SYMBOLS and not r["saturated"] for r in fields)

    folder = os.path.join(HERE, "framelimit")
    os.makedirs(folder, exist_ok=True)
    events = [Event(16, RING_UPDATE, UNCHECKED), Event(detect, DETECT), Event(end, END)]
    write_lines(os.path.join(folder, "stim.hex"), [pack_group(i, q) for i, q in
                                                   zip(period_i.tolist(), period_q.tolist())], 12)
    write_lines(os.path.join(folder, "events.hex"), [e.word() for e in events], 16)
    write_lines(os.path.join(folder, "rings.hex"), [image_of(LIMIT_CONFIG)], 281)
    write_lines(os.path.join(folder, "expect.hex"), expect, 32)
    write_lines(os.path.join(folder, "frames.hex"), [(detect << 32) | (len(expect) - 1), (1 << 64) - 1], 16)
    write_lines(os.path.join(folder, "status.hex"), [0, 0], 14)
    write_lines(os.path.join(folder, "marks.hex"), [0], 16)
    return f"framelimit: {end} groups from a period of {LIMIT_PERIOD}, {len(expect)} candidate lines"


def detect_cir(acc_i, acc_q):
    return detect(acc_i, acc_q, LIMIT_CONFIG.settings)


# One path that drives every requantizer to its limits (raw 31 and -32, so 7 and -8) on the
# chips of phase 0, and no noise, so each symbol adds about 1,309 to the peak magnitude. After
# 1,700 symbols the peak needs bit 21 of the detector's magnitudes, which no other case
# reaches. The stimulus is one symbol period, repeated by the bench as in the framelimit case.
FULL_SCALE_SYMBOLS = 1700
FULL_SCALE_CONFIG = Config(CODE_X, replace(BASE, frame_symbols=FULL_SCALE_SYMBOLS, mag_shift=8))
FULL_SCALE_PATH = Channel([(0.0, 40 * np.sqrt(2) * np.exp(0.25j * np.pi))])


def run_fullscale():
    start = 200
    steps = [0] * FULL_SCALE_SYMBOLS
    end = last_group_time(start, steps) + 1200
    air = Air(LIMIT_PERIOD, 24, 0.0)
    air.preamble(FULL_SCALE_CONFIG.code, [96 - POSITIONS, 96], FULL_SCALE_PATH)
    period_i, period_q = air.raw()

    repeats = -(-end // LIMIT_PERIOD)
    samples_i, samples_q = sample_stream(np.tile(period_i, (repeats, 1))[:end],
                                         np.tile(period_q, (repeats, 1))[:end])

    expect = []
    for g0 in range(start - control.CANDIDATES_BEFORE, start + control.CANDIDATES_AFTER + 1):
        acc_i, acc_q = frame_cir(samples_i, samples_q, FULL_SCALE_CONFIG.code, g0, steps)
        found = detect(acc_i, acc_q, FULL_SCALE_CONFIG.settings)
        assert found.peak >> 21 == 1, f"fullscale: peak {found.peak} does not need bit 21"
        expect.append(record(found, g0, FULL_SCALE_SYMBOLS, True, FULL_SCALE_CONFIG.settings))
    fields = [unpack_record(word) for word in expect]
    assert all(r["no_sfd"] and r["symbols"] == FULL_SCALE_SYMBOLS and not r["saturated"] for r in fields)

    folder = os.path.join(HERE, "fullscale")
    os.makedirs(folder, exist_ok=True)
    events = [Event(16, RING_UPDATE, UNCHECKED), Event(start, DETECT), Event(end, END)]
    write_lines(os.path.join(folder, "stim.hex"), [pack_group(i, q) for i, q in
                                                   zip(period_i.tolist(), period_q.tolist())], 12)
    write_lines(os.path.join(folder, "events.hex"), [e.word() for e in events], 16)
    write_lines(os.path.join(folder, "rings.hex"), [image_of(FULL_SCALE_CONFIG)], 281)
    write_lines(os.path.join(folder, "expect.hex"), expect, 32)
    write_lines(os.path.join(folder, "frames.hex"), [(start << 32) | (len(expect) - 1), (1 << 64) - 1], 16)
    write_lines(os.path.join(folder, "status.hex"), [0, 0], 14)
    write_lines(os.path.join(folder, "marks.hex"), [0], 16)
    return f"fullscale: {end} groups from a period of {LIMIT_PERIOD}, {len(expect)} candidate lines"


DIRECT_RUNS = (run_ringreset, run_framelimit, run_fullscale)


RUNS = (run_workload, run_idle, run_detection, run_drift, run_backtoback, run_ring, run_ringsweep,
        run_wrap, run_sfd, run_edge, run_limits)


# output

def write_lines(path, words, digits):
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def build(run):
    timeline = Timeline(run.events, run.rings, decode, run.drains)
    timeline.run()
    ends = [f.formed.high for f in timeline.records()] + [e.time for e in run.events]
    run.groups = max(run.groups, (max(ends) + control.MARGIN + 199) // 100 * 100)
    assert run.groups <= CAPACITY
    timeline.events.append(Event(run.groups, END))
    raw_i, raw_q = run.air.raw()
    raw_i = raw_i[:run.groups]
    raw_q = raw_q[:run.groups]
    samples_i, samples_q = sample_stream(raw_i, raw_q)

    expect = []
    index = []
    marks = []
    detections = []
    for frame in timeline.records():
        first = len(expect)
        word = 0
        for set_number, config in enumerate(frame.configs):
            found = 0
            for candidate, g0 in enumerate(frame.candidates()):
                acc_i, acc_q = frame_cir(samples_i, samples_q, config.code, g0, frame.steps)
                detection = detect(acc_i, acc_q, config.settings)
                detections.append(detection)
                expect.append(record(detection, g0, len(frame.steps), frame.no_sfd, config.settings,
                                     frame.events))
                for mark in (run.marks(detection) if run.marks else ()):
                    found |= 1 << (16 * mark + candidate)
            # with two sets, a candidate is marked only when both sets reach the mark
            word = found if set_number == 0 else word & found
        marks.append(word)
        flags = 1 if frame.alternative else 0
        index.append((flags << 56) | (frame.detect << 32) | (first << 16) | (len(expect) - 1))
    index.append((1 << 64) - 1)

    status = []
    for update in timeline.updates:
        if update.snapshot != UNCHECKED:
            assert update.snapshot == len(status) // 2
            status += [update.status, update.mask]
    if not status:
        status = [0, 0]

    folder = os.path.join(HERE, run.name)
    os.makedirs(folder, exist_ok=True)
    words = [pack_group(i, q) for i, q in zip(raw_i.tolist(), raw_q.tolist())]
    write_lines(os.path.join(folder, "stim.hex"), words, 12)
    write_lines(os.path.join(folder, "events.hex"), [e.word() for e in timeline.events], 16)
    write_lines(os.path.join(folder, "rings.hex"), run.rings, 281)
    write_lines(os.path.join(folder, "expect.hex"), expect or [0], 32)
    write_lines(os.path.join(folder, "frames.hex"), index, 16)
    write_lines(os.path.join(folder, "status.hex"), status, 14)
    write_lines(os.path.join(folder, "marks.hex"), marks or [0], 16)
    return timeline, expect, detections, (raw_i, raw_q)


def check_intent(run, timeline, expect, detections, raw):
    """Fails when a run no longer shows the case it was written for."""
    records = timeline.records()
    fields = [unpack_record(word) for word in expect]
    if run.name == "edge":
        for i in range(CANDIDATES):
            found = {d.first for d in detections[i::CANDIDATES] if not d.weak}
            assert set(EDGE_TARGETS) <= found, f"edge: candidate {i} misses a first path target"
            wrapped = [d for d in detections[i::CANDIDATES] if d.first == EDGE_TARGETS[-1]]
            assert all(d.wrapped and d.delta != 0 for d in wrapped), "edge: 507 without a wrapped fit"
        targets = CANDIDATES + (EDGE_TARGETS[-1] - EDGE_TARGETS[0]) // 4
        assert all(f.steps == [0, 0] for f in records[:targets] + records[-4:])
        assert [f.steps for f in records[targets:-4]] == [EDGE_STEPS] + list(EDGE_ENDINGS)
        # every requantizer (phase, I and Q) sees values at and just inside both limits
        windows = [slice(f.detect - 20, last_group_time(f.detect, [0, 0]) + 20) for f in records[-4:]]
        for part in raw:
            values = np.concatenate([part[window] for window in windows])
            for low, high in ((-30, -27), (28, 31)):
                count = np.sum((values >= low) & (values <= high), axis=0)
                assert count.min() >= 50, f"edge: raw values in {low}..{high} per phase {count}"
        assert not any(r["saturated"] for r in fields)
    if run.name == "wrap":
        for i in range(CANDIDATES):
            lines = [fields[CANDIDATES * k + i] for k in range(len(records))]
            starts = [f.detect - control.CANDIDATES_BEFORE + i for f in records]
            at_zero = [r for r in lines if r["first_path"] < 128 or r["first_path"] >= POSITIONS * 256 - 128]
            wrapped = [r for r, g0 in zip(lines, starts) if r["group_count"] == (g0 - TAPS) % (1 << 32)]
            assert at_zero and wrapped, f"wrap: candidate {i} has no fit at 0 or no wrap"
    if run.name == "sfd":
        assert all(r["saturated"] and r["no_sfd"] for r in fields[30:45])
        assert not any(r["saturated"] or r["no_sfd"] for r in fields[:30])
    if run.name == "limits":
        # each setting beyond its range must change the record if the design took it as written
        ahead = detections[:CANDIDATES]
        behind = detections[CANDIDATES:]
        assert all(not d.weak and abs(d.peak_position - d.first - LIMITS_AHEAD) <= 2 for d in ahead), (
            "limits: the search misses the path ahead of the peak")
        assert all(not d.weak and d.wrapped and d.first > d.peak_position for d in behind), (
            "limits: the search does not start after the peak")
        for d in detections:
            width = LIMITS.search_len
            unlimited = next(k for k in ((d.peak_position - width + i) % POSITIONS for i in range(width + 1))
                             if d.mags[k] > d.threshold)
            assert unlimited != d.first, "limits: search_len 511 does not show"
        for r, d in zip(fields[:2 * CANDIDATES], detections[:2 * CANDIDATES]):
            assert r["noise_mag"] == window_noise(d.mags, 0, 6) != window_noise(d.mags, 0, 7), (
                "limits: noise_log2 7 does not show in noise_mag")
        for r, d in zip(fields[2 * CANDIDATES:], detections[2 * CANDIDATES:]):
            assert r["peak_mag"] == d.peak >> 8 and d.peak >= 256, "limits: mag_shift 12 does not show"
    if run.name == "backtoback":
        assert sum(1 for f in records if f.events.lost) == 1
        assert sum(1 for f in records if f.events.abandoned) == 1
        # A restart that kept the abandoned frame's written flag of position 507 would add that
        # frame's two symbols into the restarted frame's 507, which must change the record.
        abandoned = next(f for f in timeline.frames if f.abandoned_at is not None)
        restarted = next(f for f in records if f.detect == abandoned.abandoned_at)
        assert restarted.steps[0] == RETARD
        samples = sample_stream(*raw)
        config = restarted.configs[0]
        for lead, g0 in enumerate(restarted.candidates()):
            acc_i, acc_q = frame_cir(*samples, config.code, g0, restarted.steps)
            good = detect(acc_i, acc_q, config.settings)
            for other in range(max(lead - 1, 0), min(lead + 2, CANDIDATES)):
                stale_i, stale_q = frame_cir(*samples, config.code, abandoned.candidates()[other], [0, 0])
                kept_i = acc_i.copy()
                kept_q = acc_q.copy()
                kept_i[-1] = wrap(kept_i[-1] + stale_i[-1])
                kept_q[-1] = wrap(kept_q[-1] + stale_q[-1])
                kept = detect(kept_i, kept_q, config.settings)
                assert (kept.noise >> 2, kept.peak >> 2) != (good.noise >> 2, good.peak >> 2), (
                    f"backtoback: a kept 507 flag does not show for candidates {lead} and {other}")
    if run.name in ("ring", "ringsweep"):
        for frame in records:
            if frame.alternative:
                assert frame.configs[0].code != frame.configs[1].code
    assert not any(r["overrun"] for r in fields)


def main():
    names = sys.argv[1:]
    for maker in RUNS:
        run = maker()
        if names and run.name not in names:
            continue
        timeline, expect, detections, raw = build(run)
        check_intent(run, timeline, expect, detections, raw)
        records = timeline.records()
        print(f"{run.name}: {run.groups} groups, {len(timeline.frames)} frames started, "
              f"{len(records)} records, {len(expect)} candidate lines, "
              f"{len(timeline.lost_times)} refused, {len(timeline.abandon_times)} abandoned")
    for maker in DIRECT_RUNS:
        if names and maker.__name__[4:] not in names:
            continue
        print(maker())


if __name__ == "__main__":
    main()
