"""Hand-worked checks of the reference model."""

import os
import sys
import unittest

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import control  # noqa: E402
from masthead import (ADVANCE, POSITIONS, RETARD, TAPS, Config, Events, Settings,  # noqa: E402
                      accumulate, correlate, decision_group, detect, magnitude, pack_group,
                      pack_status, record, requantize, ring_code, ring_image, ring_settings,
                      unpack_group, unpack_record, wrap)


def cir_from_mags(values):
    """A CIR whose magnitudes are exactly `values` (Q = 0)."""
    acc_i = np.zeros(POSITIONS, dtype=np.int64)
    for position, value in values.items():
        acc_i[position] = value
    return acc_i, np.zeros(POSITIONS, dtype=np.int64)


class Requantizer(unittest.TestCase):
    def test_table(self):
        table = {31: 7, 30: 7, 29: 7, 6: 2, 5: 1, 2: 1, 1: 0, 0: 0, -1: 0, -2: 0, -3: -1,
                 -6: -1, -7: -2, -30: -7, -31: -8, -32: -8}
        for raw, expected in table.items():
            self.assertEqual(requantize(raw), expected, raw)
        self.assertEqual(list(requantize(np.array(list(table)))), list(table.values()))

    def test_group_word(self):
        word = pack_group([1, -1, 31, -32], [0, 2, -2, 5])
        self.assertEqual(word & 0x3F, 1)
        self.assertEqual((word >> 6) & 0x3F, 0x3F)
        self.assertEqual((word >> 18) & 0x3F, 0x20)
        self.assertEqual((word >> 30) & 0x3F, 2)
        self.assertEqual(unpack_group(word), ([1, -1, 31, -32], [0, 2, -2, 5]))


class Correlation(unittest.TestCase):
    def test_chip_spacing(self):
        code = [1, -1] + [0] * (TAPS - 2)
        samples = np.arange(700)
        corr = correlate(samples, code, 8, 10)
        self.assertEqual(list(corr), [-4] * 10)
        code = [0] * (TAPS - 1) + [1]
        self.assertEqual(correlate(samples, code, 3, 2).tolist(), [3 + 504, 4 + 504])


class Magnitude(unittest.TestCase):
    def test_examples(self):
        self.assertEqual(magnitude(100, -40), 115)
        self.assertEqual(magnitude(-40, 100), 115)
        self.assertEqual(magnitude(16, 16), 22)
        self.assertEqual(magnitude(3, 9), 9)
        self.assertEqual(magnitude(-(1 << 23), 0), 1 << 23)
        self.assertEqual(magnitude(-(1 << 23), -(1 << 23)), (1 << 23) + (1 << 21) + (1 << 20))


class Detector(unittest.TestCase):
    settings = Settings(noise_first=10, noise_log2=1, noise_scale=24, peak_scale=64, search_len=64)

    def base(self):
        values = {k: 8 for k in range(40, 48)}
        values.update({200: 1000, 185: 250, 180: 240, 189: 100, 190: 300, 191: 200})
        return values

    def test_threshold_and_fit(self):
        result = detect(*cir_from_mags(self.base()), self.settings)
        self.assertEqual(result.noise, 8)
        self.assertEqual(result.threshold, 250)
        self.assertEqual(result.peak_position, 200)
        self.assertEqual(result.first, 190)
        self.assertEqual(result.delta, 42)
        self.assertEqual(result.first_path, 190 * 256 + 42)
        self.assertFalse(result.weak or result.wrapped)

    def test_noise_term(self):
        settings = Settings(noise_first=10, noise_log2=1, noise_scale=255, peak_scale=64,
                            search_len=64)
        values = self.base()
        values.update({k: 16 for k in range(40, 48)})
        result = detect(*cir_from_mags(values), settings)
        self.assertEqual(result.threshold, 510)
        self.assertEqual(result.first, 200)

    def test_peak_tie_lowest(self):
        values = self.base()
        values[300] = 1000
        self.assertEqual(detect(*cir_from_mags(values), self.settings).peak_position, 200)

    def test_fit_cases(self):
        values = {99: 0, 100: 10, 101: 12, 300: 36}
        settings = Settings(peak_scale=64, search_len=255)
        result = detect(*cir_from_mags(values), settings)
        self.assertEqual((result.threshold, result.first, result.delta), (9, 100, 128))
        values = {99: 9, 100: 10, 101: 0, 300: 36}
        self.assertEqual(detect(*cir_from_mags(values), settings).delta, -104)
        values = {99: 9, 100: 10, 101: 12, 300: 36}
        result = detect(*cir_from_mags(values), settings)
        self.assertEqual((result.first, result.delta), (100, 0))

    def test_weak(self):
        settings = Settings(noise_first=10, noise_log2=1, noise_scale=24, peak_scale=255,
                            search_len=64)
        values = {k: 1000 for k in range(40, 48)}
        result = detect(*cir_from_mags(values), settings)
        self.assertEqual((result.peak_position, result.threshold), (40, 3000))
        self.assertTrue(result.weak)
        self.assertEqual(result.first, 40)

    def test_noise_window_wraps_taps(self):
        settings = Settings(noise_first=126, noise_log2=7)
        values = {4 * 126 + q: 100 for q in range(4)}
        values.update({q: 100 for q in range(4)})
        values[300] = 5000
        result = detect(*cir_from_mags(values), settings)
        self.assertEqual(result.noise, 800 >> 8)

    def test_first_path_wraps(self):
        values = {3: 1000, 505: 300, 504: 100, 506: 200}
        result = detect(*cir_from_mags(values), Settings(peak_scale=64, search_len=64))
        self.assertEqual((result.first, result.delta, result.wrapped), (505, 42, True))
        word = record(result, 100, 2, False, Settings())
        self.assertEqual(unpack_record(word)["group_count"], (100 - 127) % (1 << 32))
        self.assertEqual(unpack_record(word)["first_path"], 505 * 256 + 42)

    def test_fit_at_position_zero(self):
        values = {0: 300, 507: 200, 1: 100, 6: 1000}
        result = detect(*cir_from_mags(values), Settings(peak_scale=64, search_len=64))
        self.assertEqual((result.first, result.delta), (0, -42))
        self.assertTrue(result.wrapped)
        self.assertEqual(result.first_path, POSITIONS * 256 - 42)
        values = {0: 300, 507: 100, 1: 200, 6: 1000}
        result = detect(*cir_from_mags(values), Settings(peak_scale=64, search_len=64))
        self.assertEqual((result.first_path, result.wrapped), (42, False))

    def test_fit_at_position_507(self):
        values = {506: 100, 507: 300, 0: 200, 4: 1000}
        result = detect(*cir_from_mags(values), Settings(peak_scale=64, search_len=64))
        self.assertEqual((result.first, result.delta), (507, 42))
        self.assertTrue(result.wrapped)
        self.assertEqual(result.first_path, 507 * 256 + 42)

    def test_fit_at_position_475(self):
        values = {474: 100, 475: 300, 476: 200, 0: 250, 480: 1000}
        result = detect(*cir_from_mags(values), Settings(peak_scale=64, search_len=64))
        self.assertEqual((result.first, result.delta), (475, 42))
        self.assertFalse(result.wrapped)

    def test_search_len_limit(self):
        values = {100: 1000, 101: 300}
        result = detect(*cir_from_mags(values), Settings(peak_scale=64, search_len=511))
        self.assertEqual(result.first, 101)


class Accumulation(unittest.TestCase):
    def reference(self, corr, steps):
        total = [0] * POSITIONS
        written = [False] * POSITIONS
        start = 0
        for step in steps:
            length = 507 if step == RETARD else 508
            for k in range(length):
                total[k] = total[k] + corr[start + k] if written[k] else corr[start + k]
                written[k] = True
            start += 508 + step
        return total

    def test_steps_at_each_offset(self):
        steps = [ADVANCE] * 4 + [RETARD] * 5 + [ADVANCE, 0, RETARD, ADVANCE]
        corr = np.arange(1, 520 * len(steps), dtype=np.int64)
        acc_i, acc_q = accumulate(corr, -corr, steps)
        self.assertEqual(acc_i.tolist(), self.reference(corr.tolist(), steps))
        self.assertEqual(acc_q.tolist(), [-v for v in acc_i.tolist()])

    def test_advance_then_retard(self):
        corr = np.arange(2000, dtype=np.int64)
        acc, _ = accumulate(corr, corr, [ADVANCE, RETARD, 0])
        self.assertEqual(acc[10], 10 + 519 + 1026)
        self.assertEqual(acc[507], 507 + 1016 + 507)

    def test_retard_in_symbol_zero(self):
        corr = np.arange(1, 2000, dtype=np.int64)
        acc, _ = accumulate(corr, corr, [RETARD, 0])
        self.assertEqual(acc[507], corr[507 + 507])
        self.assertEqual(acc[506], corr[506] + corr[507 + 506])
        acc, _ = accumulate(corr, corr, [RETARD, RETARD])
        self.assertEqual(acc[507], 0)

    def test_wrap(self):
        self.assertEqual(wrap(1 << 23), -(1 << 23))
        self.assertEqual(wrap(-(1 << 23) - 1), (1 << 23) - 1)
        corr = np.full(3000, 1 << 22, dtype=np.int64)
        acc, _ = accumulate(corr, corr, [0, 0, 0])
        self.assertEqual(acc[0], 3 * (1 << 22) - (1 << 24))

    def test_decision_group(self):
        self.assertEqual(decision_group(0), 126 + 126)
        self.assertEqual(decision_group(508), 253 + 126)
        self.assertEqual(decision_group(507), 253 + 126)
        self.assertEqual(decision_group(509), 254 + 126)


class FrameLimit(unittest.TestCase):
    def test_limit_values(self):
        self.assertEqual(Settings(frame_symbols=0).symbol_limit, 4096)
        self.assertEqual(Settings(frame_symbols=1).symbol_limit, 1)
        self.assertEqual(Settings(frame_symbols=4096).symbol_limit, 4096)
        self.assertEqual(Settings(frame_symbols=4097).symbol_limit, 4096)
        self.assertEqual(Settings(frame_symbols=8191).symbol_limit, 4096)


class Record(unittest.TestCase):
    def test_fields(self):
        values = {300: 70000 << 2, 299: 10, 301: 10}
        settings = Settings(peak_scale=64, search_len=4, mag_shift=2)
        result = detect(*cir_from_mags(values), settings)
        word = record(result, 0x12345678, 4096, True, settings,
                      Events(lost=17, overrun=True, abandoned=True))
        fields = unpack_record(word)
        self.assertEqual(word >> 96, 0x12345678)
        self.assertEqual(fields["first_path"], 300 * 256)
        self.assertEqual((word >> 70) & 0x1FF, 300)
        self.assertEqual(fields["peak_mag"], 0xFFFF)
        self.assertEqual(fields["symbols"], 4096)
        self.assertEqual(fields["lost"], 15)
        self.assertEqual(word & 0x1F, 0b11011)
        self.assertEqual((word >> 3) & 1, 1)
        settings = Settings(peak_scale=64, search_len=4, mag_shift=12)
        word = record(result, 0, 1, False, settings)
        self.assertEqual(unpack_record(word)["peak_mag"], 70000 >> 6)
        self.assertEqual(unpack_record(word)["saturated"], 0)


class Ring(unittest.TestCase):
    def test_bit_order(self):
        code = (1, -1) + (0,) * (TAPS - 2)
        settings = Settings(noise_first=5, noise_log2=7, noise_scale=0x81, peak_scale=0x40,
                            search_len=0x1FF, frame_symbols=0x1001, mag_shift=9, bist_start=1)
        image = ring_image(Config(code, settings), status=1 | (1 << 54))
        bits = [(image >> i) & 1 for i in range(1124)]
        self.assertEqual(image >> 1124, 0)
        for lane in range(4):
            base = 254 * (3 - lane)
            self.assertEqual(bits[base:base + 4], [1, 0, 1, 1])
            self.assertEqual(sum(bits[base:base + 254]), 3)
        self.assertEqual(bits[1016:1023], [1, 0, 1, 0, 0, 0, 0])
        self.assertEqual(bits[1023:1026], [1, 1, 1])
        self.assertEqual(bits[1026:1034], [1, 0, 0, 0, 0, 0, 0, 1])
        self.assertEqual(bits[1016 + 35], 1)
        self.assertEqual(bits[1016 + 47], 1)
        self.assertEqual(bits[1016 + 48:1016 + 52], [1, 0, 0, 1])
        self.assertEqual(bits[1068], 1)
        self.assertEqual(bits[1069], 1)
        self.assertEqual(bits[1123], 1)
        self.assertEqual(ring_code(image, 2), code)
        self.assertEqual(ring_settings(image), settings)
        self.assertEqual(ring_code(image | (0b10 << 10), 3)[5], 0)

    def test_status_word(self):
        word = pack_status(update_pending=1, frames_started=3, frames_abandoned=255)
        self.assertEqual(word, (1 << 18) | (3 << 23) | (255 << 47))


class Timing(unittest.TestCase):
    def timeline(self, events):
        zero = Config((1,) * TAPS, Settings(frame_symbols=2))
        image = ring_image(zero)
        decode = lambda image: Config(ring_code(image, 0), ring_settings(image))  # noqa: E731
        events = [control.Event(16, control.RING_UPDATE, control.UNCHECKED)] + events
        return control.Timeline(events, [image], decode)

    def test_step_near_decision_is_refused(self):
        near = 500 + decision_group(0) - 20
        timeline = self.timeline([control.Event(500, control.DETECT),
                                  control.Event(near, control.STEP_ADVANCE)])
        with self.assertRaises(AssertionError):
            timeline.run()

    def test_step_mid_symbol_applies(self):
        timeline = self.timeline([control.Event(500, control.DETECT),
                                  control.Event(500 + decision_group(0) - 60, control.STEP_RETARD)])
        frames = timeline.run()
        self.assertEqual(frames[0].steps, [RETARD, 0])
        self.assertTrue(frames[0].no_sfd)

    def test_abandon_marks_next_record(self):
        timeline = self.timeline([control.Event(500, control.DETECT),
                                  control.Event(600, control.DETECT)])
        frames = timeline.run()
        self.assertEqual(frames[0].abandoned_at, 600)
        self.assertTrue(frames[1].events.abandoned)


if __name__ == "__main__":
    unittest.main()
