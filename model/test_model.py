import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cirt_model as model
import make_cases
from make_cases import Scene

SYNC = model.SYNC


def impulse(index, value, taps=model.TAPS):
    samples = [(0, 0)] * taps
    samples[index] = value
    return samples


def window(tag=1, anchor=0, timestamp=1000, seq=1, taps=None):
    return model.Window(tag, anchor, timestamp, seq, taps if taps is not None else impulse(20, (100, 0)))


class Arithmetic(unittest.TestCase):

    def test_rounding_and_saturation(self):
        self.assertEqual([model.rnd(x, 4) for x in (8, 7, -8, -9, 24)], [1, 0, 0, -1, 2])
        self.assertEqual(model.rnd(-5, 0), -5)
        self.assertEqual([model.sat16(x) for x in (32768, -32769, 1234)], [32767, -32768, 1234])
        self.assertEqual(model.usat(-3, 10), 0)
        self.assertEqual(model.usat(5000, 10), 1023)

    def test_interpolation_each_phase(self):
        # impulse of 100 at tap 10, n = 0: C[f][j] lands on tap 11 - j
        expected = {
            0: (0, 1600, 0, 0),
            1: (-56, 1475, 213, -31),
            2: (-87, 1313, 438, -62),
            3: (-100, 1119, 669, -87),
            4: (-100, 900, 900, -100),
            5: (-87, 669, 1119, -100),
            6: (-62, 438, 1313, -87),
            7: (-31, 213, 1475, -56),
        }
        taps = impulse(10, (100, 0))
        for f, values in expected.items():
            aligned = model.interpolate(taps, 0, f)
            self.assertEqual(tuple(aligned[k][0] for k in (11, 10, 9, 8)), values, "phase %d" % f)
            self.assertEqual(sum(abs(re) + abs(im) for re, im in aligned), sum(abs(v) for v in values))

    def test_interpolation_imaginary_part(self):
        aligned = model.interpolate(impulse(10, (0, -50)), 0, 3)
        self.assertEqual([aligned[k][1] for k in (11, 10, 9, 8)], [50, -559, -334, 44])

    def test_interpolation_shift_and_edges(self):
        aligned = model.interpolate(impulse(10, (100, -7)), 2, 0)
        self.assertEqual(aligned[8], (1600, -112))
        aligned = model.interpolate(impulse(63, (100, 0)), 1, 0)
        self.assertEqual(aligned[62], (1600, 0))
        self.assertEqual(aligned[63], (0, 0))
        aligned = model.interpolate(impulse(0, (100, 0)), -16, 4)
        self.assertEqual(aligned[16], (900, 0))
        self.assertEqual(aligned[15], (900, 0))
        self.assertEqual(aligned[17], (-100, 0))
        self.assertEqual(aligned[14], (-100, 0))
        self.assertEqual(aligned[13], (0, 0))

    def test_interpolation_saturates(self):
        taps = [(0, 0)] * model.TAPS
        taps[8] = (-2048, 0)
        taps[9] = (2047, 0)
        taps[10] = (2047, 0)
        taps[11] = (-2048, 0)
        aligned = model.interpolate(taps, 0, 4)
        self.assertEqual(aligned[9], (32767, 0))

    def test_magnitude(self):
        self.assertEqual(model.mag(3, 4), 4)
        self.assertEqual(model.mag(100, -40), 115)
        self.assertEqual(model.mag(-8, -8), 11)
        self.assertEqual(model.mag(0, 0), 0)
        self.assertEqual(model.mag(-(1 << 20), 1 << 19), 1245184)

    def test_delay_error(self):
        self.assertEqual(model.delay_error(100, 500, 100), 64)
        self.assertEqual(model.delay_error(100, 100, 500), -64)
        self.assertEqual(model.delay_error(100, 100, 150), -16)
        self.assertEqual(model.delay_error(300, 310, 300), 1)
        self.assertEqual(model.delay_error(1000, 990, 1000), 0)
        self.assertEqual(model.delay_error(0, 5, 0), 0)

    def test_correlation_lags(self):
        aligned = impulse(20, (3, 4))
        reference = impulse(19, (2, -1))
        prompt, early, late = model.correlate(aligned, reference)
        self.assertEqual(prompt, (0, 0))
        self.assertEqual(early, (2, 11))
        self.assertEqual(late, (0, 0))
        prompt, early, late = model.correlate(impulse(19, (3, 4)), reference)
        self.assertEqual(prompt, (2, 11))
        self.assertEqual(model.correlate(impulse(63, (1, 0)), impulse(0, (1, 0)))[2], (0, 0))

    def test_phasor(self):
        self.assertEqual(model.phasor((0, 0)), (16384, 0))
        self.assertEqual(model.phasor((1000, 0)), (32000, 0))
        self.assertEqual(model.phasor((1 << 20, 0)), (15888, 0))
        self.assertEqual(model.phasor((0, -(1 << 20))), (0, 15887))
        self.assertEqual(model.phasor((-3000, 4000)), (-8727, -11636))

    def test_derotation(self):
        self.assertEqual(model.derotate([(100, -7)], (16384, 0)), [(100, -7)])
        self.assertEqual(model.derotate([(100, 0)], (0, 16384)), [(0, 100)])
        self.assertEqual(model.derotate([(30000, 30000)], (16384, 16384)), [(0, 32767)])

    def test_leaky_average(self):
        reference = [(1000, -1000), (32767, 5)]
        derotated = [(-1000, 1000), (32767, 5)]
        self.assertEqual(model.leaky_average(reference, derotated, 0, True), derotated)
        self.assertEqual(model.leaky_average(reference, derotated, 7, True), [(984, -985), (32767, 5)])
        self.assertEqual(model.leaky_average(reference, derotated, 7, False), derotated)
        self.assertEqual(model.leaky_average([(10, 0)], [(0, 0)], 3, True), [(8, 0)])

    def test_leading_edge_ties(self):
        taps = [(0, 0)] * model.TAPS
        taps[3] = (25, 0)
        taps[5] = (100, 0)
        taps[7] = (0, -100)
        self.assertEqual(model.leading_edge(taps, 64), (3, 100))
        taps[3] = (24, 0)
        self.assertEqual(model.leading_edge(taps, 64), (5, 100))
        self.assertEqual(model.leading_edge(taps, 255), (5, 100))
        self.assertEqual(model.leading_edge(taps, 0), (0, 100))
        self.assertEqual(model.leading_edge([(0, 0)] * model.TAPS, 64), (0, 0))

    def test_elapsed(self):
        top = 1 << 40
        self.assertEqual(model.elapsed(5 * (1 << 26) + 7 + 100, 100), 5)
        self.assertEqual(model.elapsed(100, 101), 0)
        self.assertEqual(model.elapsed(4096 << 26, 0), 4095)
        self.assertEqual(model.elapsed((1 << 39) - 1, 0), 4095)
        self.assertEqual(model.elapsed(1 << 39, 0), 0)
        self.assertEqual(model.elapsed(5, top - (1 << 26)), 1)

    def test_prediction_point(self):
        self.assertEqual(model.prediction_point(0, model.X0_INIT), (0, 0, 0))
        self.assertEqual(model.prediction_point(0, (1024 + 70) << 8), (1, 0, 64))
        self.assertEqual(model.prediction_point(0, ((1024 - 13) << 8) + 127), (-1, 6, -16))
        self.assertEqual(model.prediction_point(-3, ((1024 - 10) << 8) + 128), (-1, 6, -16))
        self.assertEqual(model.prediction_point(5000, 0), (15, 7, 1016))
        self.assertEqual(model.prediction_point(-3000, 0), (-16, 0, -1024))

    def test_filter_from_initial_state(self):
        config = model.Config()
        state = model.FilterState(last=0)
        new, y, k0, k1 = model.filter_update(state, (1024 + 8) << 8, 0, config)
        self.assertEqual((y, k0, k1), (2048, 65280, 0))
        self.assertEqual(new.fields()[:5], (264184, 0, 4096, 0, 65536))
        self.assertEqual(model.entry_delay_update(0, y, k0), 0)

    def test_filter_with_elapsed_time(self):
        config = model.Config()
        state = model.FilterState(264184, 1000, 4096, 100, 65536)
        new, y, k0, k1 = model.filter_update(state, 266555, 95, config)
        self.assertEqual((y, k0, k1), (2000, 51265, 85076))
        self.assertEqual(new.fields()[:5], (266119, 3596, 3204, 5318, 35355))
        self.assertEqual(model.entry_delay_update(5, 2000, 51265), 5)
        self.assertEqual(model.entry_delay_update(5, -8000, 51265), 3)

    def test_filter_gain_limit(self):
        config = model.Config()
        config.filter_r = 0
        state = model.FilterState(0, 0, (1 << 20) + 31, 0, 0)
        new, y, k0, k1 = model.filter_update(state, 0, 0, config)
        self.assertEqual(k0, 65536)

    def test_report_format(self):
        value = model.report_value(1, 2, 5, 0x123456789A, 33, 5 << 26)
        self.assertEqual(value, 0xC5123456789A8405)
        self.assertEqual(model.report_bytes(value), [0xC5, 0x12, 0x34, 0x56, 0x78, 0x9A, 0x84, 0x05])
        self.assertEqual(model.report_value(0, 0, 0, 0, 0, 5000 << 26) & 0xFFFF, 1023)


class Engine(unittest.TestCase):

    def test_first_and_second_window(self):
        engine = model.Engine()
        first = window(tag=3, anchor=1, timestamp=(1 << 40) - 1)
        self.assertEqual(engine.process(first), 0x23FFFFFFFFFF5000)
        second = window(tag=3, anchor=1, timestamp=5)
        report = engine.process(second)
        self.assertEqual(report >> 56, 0xA3)
        self.assertEqual(report >> 16 & model.TIME_MASK, 5)
        self.assertEqual(engine.trace[-1]["mag_p"], 2560000)
        self.assertEqual(engine.reference[13][20], (1600, 0))

    def test_blink_reuses_prediction(self):
        engine = model.Engine()
        engine.tag_state[2] = model.FilterState(x0=300000, x1=256, last=0)
        engine.process(window(tag=2, anchor=0, timestamp=10 << 26, seq=4))
        self.assertEqual(engine.trace[-1]["prediction"], 300010)
        engine.process(window(tag=2, anchor=1, timestamp=20 << 26, seq=4))
        self.assertEqual(engine.trace[-1]["prediction"], 300010)
        engine.process(window(tag=2, anchor=2, timestamp=20 << 26, seq=5))
        self.assertNotEqual(engine.trace[-1]["prediction"], 300010)

    def test_window_words_round_trip(self):
        taps = [((7 * k) % 4096 - 2048, 2047 - k) for k in range(model.TAPS)]
        original = model.Window(17, 2, 0xFEDCBA9876, 200, taps, flags=0xBEEF, upper=(3, 5, 7, 9))
        words = original.words()
        self.assertEqual(words[:8], [SYNC, 0xBEEF, 3 << 5 | 17, 5 << 2 | 2, 7 << 8 | 0xFE, 0xDCBA, 0x9876, 9 << 8 | 200])
        copy = model.Window.from_words(words)
        self.assertEqual((copy.tag, copy.anchor, copy.timestamp, copy.seq, copy.taps),
                         (17, 2, 0xFEDCBA9876, 200, taps))
        self.assertEqual(original.buffer_rows()[33], 0xDCBA987609C80000)


class Memories(unittest.TestCase):

    def test_entry_row_and_reference_word(self):
        engine = model.Engine()
        engine.process(window(tag=3, anchor=1))
        engine.entry_delay[13] = -2
        self.assertEqual(engine.entry_row(13), 20 << 32 | 1600 << 38 | 1 << 16 | 0xFFFE)
        self.assertEqual(engine.reference_word(13, 10), 1600 << 48)
        self.assertEqual(engine.reference_word(13, 9), 0)


class Cases(unittest.TestCase):

    def test_cases_are_current(self):
        files, _ = make_cases.build()
        self.assertEqual(len(files), 23)
        for name, text in sorted(files.items()):
            with open(os.path.join(make_cases.CASES, name)) as handle:
                self.assertEqual(handle.read(), text, name)


class Framing(unittest.TestCase):

    def committed(self, chip):
        return [(w.tag, w.anchor) for w, _ in chip.reports]

    def test_window_after_gap(self):
        chip = model.Chip()
        chip.idle()
        chip.send_window(window(tag=4))
        self.assertEqual(self.committed(chip), [(4, 0)])

    def test_sync_sample_after_reset_is_not_a_start(self):
        for reset in ("rst_n", "port_reset"):
            chip = model.Chip()
            chip.idle()
            chip.send_window(window(tag=1))
            cut = window(tag=2)
            cut.overrides[50] = SYNC
            cut.overrides[70] = SYNC
            words = cut.words()
            for word in words[:50]:
                chip.send(word)
            if reset == "rst_n":
                chip.rst_n(True)
                chip.rst_n(False)
            else:
                chip.control(model.CONTROL_ENGINE_ENABLE | model.CONTROL_PORT_RESET)
                chip.control(model.CONTROL_ENGINE_ENABLE)
            for word in words[50:]:
                chip.send(word)
            self.assertIsNone(chip.writer.words, reset)
            tail = window(tag=3).words()
            for word in tail[:40]:
                chip.send(word)
            self.assertIsNone(chip.writer.words, reset)
            self.assertEqual(self.committed(chip), [(1, 0)], reset)
            chip.idle()
            chip.send_window(window(tag=5))
            self.assertEqual(self.committed(chip), [(1, 0), (5, 0)], reset)

    def test_gap_inside_window(self):
        chip = model.Chip()
        chip.idle()
        words = window(tag=6).words()
        for word in words[:60]:
            chip.send(word)
        chip.idle()
        chip.send_window(window(tag=7))
        self.assertEqual(self.committed(chip), [(7, 0)])
        self.assertEqual(chip.read_register(model.REGISTER_SYNC_ERRORS), 1)

        for word in words[:60]:
            chip.send(word)
        chip.idle()
        for word in words[60:]:
            chip.send(word)
        chip.send_window(window(tag=8))
        # window 8 was framed by the history rule, so it waits for a gap or the next word
        self.assertEqual(self.committed(chip), [(7, 0)])
        chip.idle()
        self.assertEqual(self.committed(chip), [(7, 0), (8, 0)])
        self.assertEqual(chip.read_register(model.REGISTER_SYNC_ERRORS), 2)

    def test_recurrence_locks_at_exactly_104(self):
        chip = model.Chip()
        chip.idle()
        chip.send_window(window(tag=1))
        bad = window(tag=9)
        bad.sync = SYNC ^ 0x10
        chip.send_window(bad)
        chip.send_window(window(tag=10))
        chip.send(0x1234)
        chip.send_window(window(tag=11))
        chip.send_window(window(tag=12))
        chip.send_window(window(tag=13))
        chip.idle()
        self.assertEqual(self.committed(chip), [(1, 0), (12, 0), (13, 0)])
        self.assertEqual(chip.read_register(model.REGISTER_SYNC_ERRORS), 1)

    def test_false_phase_after_reset_without_gaps(self):
        # windows 1 to 5 back to back; windows 1 and 2 carry the sync code at word 8 + 3p, window 3 does
        # not; the reset lands just after window 1's sync word
        for reset in ("rst_n", "port_reset"):
            for p in (2, 17, 30):
                chip = model.Chip()
                chip.idle()
                chip.send_window(window(tag=20))
                sent = [window(tag=20 + k) for k in range(1, 6)]
                for w in sent[:2]:
                    w.overrides[8 + 3 * p] = SYNC
                words = sent[0].words()
                chip.send(words[0])
                if reset == "rst_n":
                    chip.rst_n(True)
                    chip.rst_n(False)
                else:
                    chip.control(model.CONTROL_ENGINE_ENABLE | model.CONTROL_PORT_RESET)
                    chip.control(model.CONTROL_ENGINE_ENABLE)
                for word in words[3:]:
                    chip.send(word)
                for w in sent[1:]:
                    chip.send_window(w)
                chip.send_window(window(tag=26))
                chip.idle()
                # the false window from window 2's word 8 + 3p is discarded at window 3's word 8 + 3p, whose
                # framing error counts 1; window 4 is framed by the history rule and window 5 locked after it
                self.assertEqual(self.committed(chip), [(20, 0), (24, 0), (25, 0), (26, 0)], (reset, p))
                self.assertEqual(chip.read_register(model.REGISTER_SYNC_ERRORS), 1, (reset, p))

    def test_repeated_sync_sample_locks_until_a_gap(self):
        # every window carries the sync code at the same sample word: the false phase repeats and cannot be
        # told from the true one until the sender leaves an idle cycle
        chip = model.Chip()
        chip.idle()
        sent = [window(tag=k) for k in range(8)]
        for w in sent:
            w.overrides[20] = SYNC
        words = sent[0].words()
        chip.send(words[0])
        chip.rst_n(True)
        chip.rst_n(False)
        for word in words[3:]:
            chip.send(word)
        for w in sent[1:6]:
            chip.send_window(w)
        self.assertEqual(chip.read_register(model.REGISTER_SYNC_ERRORS), 0)
        self.assertEqual(chip.read_register(model.REGISTER_WINDOW_COUNT), 4)
        chip.idle()
        chip.send_window(sent[6])
        chip.send_window(sent[7])
        chip.idle()
        self.assertEqual([tag for tag, _ in self.committed(chip)][-2:], [6, 7])

    def test_locked_needs_sync(self):
        chip = model.Chip()
        chip.idle()
        chip.send_window(window(tag=1))
        bad = window(tag=2)
        bad.sync = 0
        chip.send_window(bad)
        chip.send_window(window(tag=3))
        chip.idle()
        chip.send_window(window(tag=4))
        self.assertEqual(self.committed(chip), [(1, 0), (4, 0)])
        self.assertEqual(chip.read_register(model.REGISTER_SYNC_ERRORS), 1)

    def test_full_pool_drops_and_stays_locked(self):
        chip = model.Chip()
        chip.control(0)
        chip.idle()
        for tag in range(18):
            chip.send_window(window(tag=tag))
        self.assertEqual(self.committed(chip), [])
        self.assertEqual(chip.read_register(model.REGISTER_STATUS), 16 << 6 | 1)
        chip.control(model.CONTROL_ENGINE_ENABLE)
        chip.send_window(window(tag=30))
        self.assertEqual(self.committed(chip), [(tag, 0) for tag in range(16)] + [(30, 0)])
        self.assertEqual(chip.read_register(model.REGISTER_DROP_COUNT), 2)
        self.assertEqual(chip.read_register(model.REGISTER_SYNC_ERRORS), 0)

    def test_engine_reset_discards(self):
        chip = model.Chip()
        chip.control(0)
        chip.idle()
        chip.send_window(window(tag=1))
        words = window(tag=2).words()
        for word in words[:30]:
            chip.send(word)
        chip.control(model.CONTROL_ENGINE_RESET)
        for word in words[30:]:
            chip.send(word)
        chip.send_window(window(tag=3))
        words = window(tag=4).words()
        for word in words[:30]:
            chip.send(word)
        chip.control(model.CONTROL_ENGINE_ENABLE)
        for word in words[30:]:
            chip.send(word)
        chip.send_window(window(tag=5))
        self.assertEqual(self.committed(chip), [(5, 0)])
        self.assertEqual(chip.read_register(model.REGISTER_DROP_COUNT), 3)

    def test_engine_reset_clears_state(self):
        chip = model.Chip()
        chip.idle()
        chip.send_window(window(tag=1, timestamp=77))
        chip.control(model.CONTROL_ENGINE_ENABLE | model.CONTROL_ENGINE_RESET)
        chip.control(model.CONTROL_ENGINE_ENABLE)
        chip.idle()
        chip.send_window(window(tag=1, timestamp=77))
        self.assertEqual(chip.reports[0][1], chip.reports[1][1])


class Backlog(unittest.TestCase):

    def stream(self):
        scene = Scene("backlog")
        windows = []
        for blink in range(1, 4):
            for tag in (4, 9, 22):
                for anchor in range(4):
                    windows.append(scene.window(tag, anchor, blink, blink))
        return windows

    def test_reports_do_not_depend_on_pauses(self):
        windows = self.stream()
        straight = model.Engine()
        expected = [straight.process(w) for w in windows]
        draw = random.Random(11)
        for trial in range(5):
            chip = model.Chip()
            chip.idle()
            backlog = 0
            for w in windows:
                if backlog >= 16 or draw.random() < 0.3:
                    chip.control(model.CONTROL_ENGINE_ENABLE)
                    backlog = 0
                elif draw.random() < 0.3:
                    chip.control(0)
                if draw.random() < 0.5:
                    chip.idle(int(draw.random() * 300))
                chip.send_window(w)
                if not chip.engine_enable:
                    backlog += 1
            chip.control(model.CONTROL_ENGINE_ENABLE)
            self.assertEqual([report for _, report in chip.reports], expected, "trial %d" % trial)
            self.assertEqual(chip.read_register(model.REGISTER_DROP_COUNT), 0)


if __name__ == "__main__":
    unittest.main()
