import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frames
import gen_cases
import ldt_model
from frames import NONE


def stream(model, records):
    for index, record in enumerate(records):
        image = frames.draw_frame(record)
        for pixels, tuser, tlast in ldt_model.record_beats(record, image):
            model.ingress.beat_in(index, pixels, tuser, tlast)


class Drawing(unittest.TestCase):
    def test_vector_matches_scalar(self):
        record = frames.make_record(
            seed=0x1234567, noise_mask=0x3F, intensity=230, half_width=3,
            period=40, on_len=25, phase_left=7, phase_right=0xFFFFFFF0, solid=1,
            A_left=[150 << 20, -(3 << 16), 1 << 10, -3],
            A_right=[505 << 20, 1 << 17, -(1 << 9), 1])
        image = frames.draw_frame(record)
        rng = np.random.default_rng(1)
        points = [(0, 0), (511, 511), (511, 150), (0, 505)]
        points += [tuple(p) for p in rng.integers(0, 512, size=(300, 2))]
        for row in range(0, 512, 7):
            centre = frames.centre_column(record["A_right"], row)
            points += [(row, c) for c in range(centre - 5, centre + 6) if 0 <= c < 512]
        for row, column in points:
            self.assertEqual(image[row, column], frames.pixel(record, row, column), (row, column))

    def test_check_values(self):
        self.assertEqual(frames.noise_hash(0, 0, 0), 0)
        self.assertEqual(frames.noise_hash(0, 1, 0), 0xC80D83E3)
        self.assertEqual(frames.noise_hash(0xDEADBEEF, 17, 300), 0xED0872D3)

    def test_centre_floors(self):
        self.assertEqual(frames.centre_column([-1, 0, 0, 0], 511), -1)
        self.assertEqual(frames.centre_column([(100 << 20) + (1 << 19), 1 << 20, 0, 0], 411), 200)

    def test_words_round_trip(self):
        record = frames.make_record(A_left=[-5, 1 << 40, -(1 << 50), 7], solid=2, short_row=NONE)
        words = frames.record_words(record)
        self.assertEqual(len(words), 32)
        self.assertEqual(words[14:16], [0xFFFFFFFB, 0xFFFFFFFF])
        self.assertEqual(frames.record_from_words(words), record)


class Framing(unittest.TestCase):
    def setUp(self):
        self.opened = []
        self.model = ldt_model.Model()
        self.model.ingress.on_open = self.opened.append

    def test_early_start_missing_start_and_malformed_rows(self):
        records = [
            frames.make_record(seed=1, noise_mask=0xFF),
            frames.make_record(seed=2, noise_mask=0xFF, rows_sent=300, short_row=5, short_beats=10),
            frames.make_record(seed=3, noise_mask=0xFF, long_row=8, long_extra=3),
            frames.make_record(seed=4, tuser=0, rows_sent=40),
            frames.make_record(seed=5, rows_sent=20),
        ]
        stream(self.model, records)
        ingress = self.model.ingress
        self.assertEqual([f.record_index for f in ingress.frames], [0, 1, 2, 4])
        self.assertEqual([len(f.rows) for f in ingress.frames], [512, 300, 512, 20])
        self.assertEqual([f.closed for f in ingress.frames], [True, True, True, False])
        self.assertEqual([f.short for f in ingress.frames], [False, True, False, False])
        self.assertEqual(ingress.counts, {
            "SHORT_FRAMES": 1, "DROPPED_BEATS": 40 * 64, "SHORT_ROWS": 1, "LONG_ROWS": 1})

        short = ingress.frames[1].rows[5]
        expected = frames.draw_frame(records[1])[5]
        self.assertTrue(np.array_equal(short[:80], expected[:80]))
        self.assertFalse(short[80:].any())
        long_row = ingress.frames[2].rows[8]
        self.assertTrue(np.array_equal(long_row, frames.draw_frame(records[2])[8]))

    def test_start_in_mid_row(self):
        ingress = self.model.ingress
        pixels = np.full(8, 9, dtype=np.int64)
        ingress.beat_in(0, pixels, False, False)
        ingress.beat_in(0, pixels, True, False)
        for beat in range(1, 64):
            ingress.beat_in(0, pixels, False, beat == 63)
        for beat in range(10):
            ingress.beat_in(0, pixels, False, False)
        ingress.beat_in(1, pixels, True, False)
        self.assertEqual(len(ingress.frames), 2)
        first = ingress.frames[0]
        self.assertEqual(len(first.rows), 2)
        self.assertTrue(first.short)
        self.assertEqual(int(first.rows[1].sum()), 80 * 9)
        self.assertEqual(ingress.counts["DROPPED_BEATS"], 1)
        self.assertEqual(ingress.counts["SHORT_ROWS"], 1)

    def test_row_without_tlast(self):
        ingress = self.model.ingress
        pixels = np.ones(8, dtype=np.int64)
        for beat in range(64 + 5):
            ingress.beat_in(0, pixels, beat == 0, beat == 68)
        for beat in range(64):
            ingress.beat_in(0, 2 * pixels, False, beat == 63)
        frame = ingress.frames[0]
        self.assertEqual(len(frame.rows), 2)
        self.assertEqual(int(frame.rows[1].sum()), 1024)
        self.assertEqual(ingress.counts["LONG_ROWS"], 1)


    def test_start_right_after_full_row(self):
        ingress = self.model.ingress
        pixels = np.ones(8, dtype=np.int64)
        for beat in range(64):
            ingress.beat_in(0, pixels, beat == 0, False)
        ingress.beat_in(1, pixels, True, False)
        self.assertEqual([len(frame.rows) for frame in ingress.frames], [1, 0])
        self.assertEqual(ingress.counts["LONG_ROWS"], 0)
        self.assertEqual(ingress.counts["SHORT_ROWS"], 0)
        self.assertEqual(ingress.counts["SHORT_FRAMES"], 1)


class Sequence(unittest.TestCase):
    def test_restart_initializes_next_frame(self):
        writes, records, _ = gen_cases.framing()
        records = [records[0], records[2], records[4]]
        writes = writes + [(1, ldt_model.CONTROL, 1)]
        model = ldt_model.run(writes, records)
        self.assertEqual([result.get("initialized", False) for result in model.results],
                         [True, True, False])
        self.assertEqual(len(model.packets), 3)

    def test_clear_only_before_first_frame(self):
        records = [frames.make_record(), frames.make_record()]
        with self.assertRaises(ValueError):
            ldt_model.run([(1, ldt_model.COUNTER_CLEAR, 1)], records)

    def test_configuration_taken_at_open(self):
        records = [frames.make_record(seed=s, noise_mask=3) for s in (1, 2, 3)]
        writes = [(0, 0x0C, 4), (1, 0x0C, 1), (2, 0x10, 9), (2, 0x0C, 3)]
        model = ldt_model.run(writes, records)
        configs = [result["frame"].config for result in model.results]
        self.assertEqual([c["VSUM"] for c in configs], [4, 1, 1])
        self.assertEqual([c["BAR_WIDTH"] for c in configs], [6, 6, 9])
        self.assertEqual([min(result["weights"][0]) for result in model.results], [3, 0, 0])


class Filter(unittest.TestCase):
    def test_centred_bar(self):
        column_sum = np.zeros(512, dtype=np.int64)
        column_sum[100:106] = 400
        response = ldt_model.responses(column_sum, 6)
        self.assertEqual(response[103], 2400)
        self.assertEqual(response[102], 1600)
        self.assertEqual(response[104], 1600)
        self.assertEqual(ldt_model.score_row(column_sum, (60, 187), 6, 2300), (100, 10300))
        self.assertEqual(ldt_model.score_row(column_sum, (104, 187), 6, 2300), (0, 0))
        self.assertEqual(ldt_model.score_row(column_sum, None, 6, 0), (0, 0))

    def test_left_edge_reads_zero(self):
        column_sum = np.zeros(512, dtype=np.int64)
        column_sum[0:3] = 300
        column_sum[508:512] = 1000
        response = ldt_model.responses(column_sum, 4)
        self.assertEqual(list(response[0:5]), [300, 900, 900, 300, -300])
        self.assertEqual(ldt_model.score_row(column_sum, (0, 127), 4, 200), (710, 1065))
        self.assertEqual(list(response[509:512]), [2000, 4000, 2000])

    def test_saturated_weight_and_threshold(self):
        column_sum = np.full(512, 1020, dtype=np.int64)
        column_sum[200:216] = 0
        response = ldt_model.responses(column_sum, 16)
        self.assertEqual(response.min(), -16320)
        self.assertEqual(ldt_model.score_row(column_sum, (300, 300), 16, 65535), (0, 0))

    def test_unscored_top_rows(self):
        rows = [np.full(512, 50, dtype=np.int64) for _ in range(512)]
        window = 40 | 127 << 9 | (511 | 127 << 9) << 16
        config = {"VSUM": 4, "BAR_WIDTH": 2, "THRESHOLD": 0}
        weights, moments = ldt_model.score_frame(rows, [window] * 512, config)
        self.assertEqual(min(weights[0]), 3)
        self.assertEqual(len(weights[0]), 509)
        self.assertEqual(sum(weights[1].values()), 0)

    def test_window_words(self):
        self.assertIsNone(ldt_model.decode_window(511 | 127 << 9, 0))
        self.assertEqual(ldt_model.decode_window(0 | 127 << 9, 0), (0, 127))
        self.assertEqual(ldt_model.decode_window((384 | 127 << 9) << 16, 1), (384, 511))
        with self.assertRaises(ValueError):
            ldt_model.decode_window(400 | 127 << 9, 0)


class Fold(unittest.TestCase):
    def test_powers(self):
        self.assertEqual(ldt_model.powers(256), [65536, 0, 0, 0, 0, 0, 0])
        self.assertEqual(ldt_model.powers(0), [65536, -65536] * 3 + [65536])
        self.assertEqual(ldt_model.powers(511)[:4], [65536, 65280, 65025, 64770])
        self.assertEqual(ldt_model.powers(100)[:4], [65536, -39936, 24336, -14830])

    def test_sums(self):
        sums = ldt_model.fold({0: 0, 100: 3, 511: 2}, {0: 0, 100: 300, 511: 1000})
        self.assertEqual(sums["G"][:3], [5 * 65536, 3 * -39936 + 2 * 65280, 3 * 24336 + 2 * 65025])
        self.assertEqual(sums["H"][3], 300 * -14830 + 1000 * 64770)
        self.assertEqual((sums["ROWS"], sums["RMIN"], sums["RMAX"]), (2, 100, 511))
        empty = ldt_model.fold({5: 0}, {5: 0})
        self.assertEqual((empty["ROWS"], empty["RMIN"], empty["RMAX"]), (0, 511, 0))


class Registers(unittest.TestCase):
    def test_illegal_writes_ignored(self):
        registers = ldt_model.RegisterFile()
        registers.write(0x0C, 3)
        registers.write(0x10, 17)
        registers.write(0x18, 0)
        registers.write(0x18, 64)
        registers.write(0x14, 0x12345678, strobe=0x1)
        config = registers.snapshot()
        self.assertEqual((config["VSUM"], config["BAR_WIDTH"], config["WINDOW_HALF"]), (2, 6, 64))
        self.assertEqual(config["THRESHOLD"], 0x78)


class Cases(unittest.TestCase):
    def test_round_trip(self):
        import tempfile
        writes, records, _ = gen_cases.vsum4_first()
        writes = writes + [(0, 0x9C, 1)]
        model = ldt_model.run(writes, records)
        with tempfile.TemporaryDirectory() as directory:
            path = gen_cases.write_case("trial", gen_cases.case_words(writes, records, model), directory)
            self.assertEqual(gen_cases.read_case(path),
                             (writes, records, model.packets, model.register_reads()))

    def test_committed_cases_are_current(self):
        for name, build in gen_cases.CASES.items():
            path = os.path.join(gen_cases.CASES_DIR, name + ".hex")
            self.assertTrue(os.path.exists(path), path)
            writes, records, _ = build()
            model = ldt_model.run(writes, records)
            self.assertEqual(gen_cases.read_case(path),
                             (writes, records, model.packets, model.register_reads()), name)

    def test_workload_tracks(self):
        writes, records, states = gen_cases.workload()
        model = ldt_model.run(writes, records)
        self.assertEqual(len(model.packets), 5)
        for packet, truth in zip(model.packets, states):
            state = gen_cases.packet_state(packet)
            self.assertLess(abs(state[0] - truth[0]), 1.0)
            self.assertLess(abs(state[4] - truth[4]), 1.0)
        self.assertEqual([packet[0] & 0x7FFFF for packet in model.packets], [1, 2, 3, 4, 5])


if __name__ == "__main__":
    unittest.main()
