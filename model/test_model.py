"""Hand-computed checks of the reference model."""

import contextlib
import filecmp
import io
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import edisto_model as model
import gen_cases


def zero_matrix(rows, columns):
    return [[0] * columns for _ in range(rows)]


def small_tables():
    """Only g0 reaches f0 (P[0][0] = 127), anchor 0 is e0 and R[a=0][r][c][0] = 1."""
    projection = zero_matrix(8, 8)
    projection[0][0] = 127
    dictionary = zero_matrix(256, 8)
    dictionary[0][0] = 1
    regression = {0: [[[1, 0, 0, 0, 0, 0, 0, 0] for _ in range(4)] for _ in range(4)]}
    writes = model.table_writes(projection, dictionary, regression)
    return model.Tables().apply(writes)


class Rounding(unittest.TestCase):

    def test_feature_shift(self):
        self.assertEqual(model.round_shift(64, 7), 1)
        self.assertEqual(model.round_shift(63, 7), 0)
        self.assertEqual(model.round_shift(192, 7), 2)
        self.assertEqual(model.round_shift(-64, 7), 0)
        self.assertEqual(model.round_shift(-65, 7), -1)
        self.assertEqual(model.round_shift(-192, 7), -1)

    def test_sample_shift(self):
        self.assertEqual(model.round_shift(8, 4), 1)
        self.assertEqual(model.round_shift(24, 4), 2)
        self.assertEqual(model.round_shift(-8, 4), 0)
        self.assertEqual(model.round_shift(-9, 4), -1)
        self.assertEqual(model.round_shift(-24, 4), -1)

    def test_saturation(self):
        self.assertEqual(model.sat8(127), 127)
        self.assertEqual(model.sat8(128), 127)
        self.assertEqual(model.sat8(-128), -128)
        self.assertEqual(model.sat8(-129), -128)

    def test_features(self):
        projection = zero_matrix(8, 8)
        projection[0][0] = 1
        projection[1][0] = 127
        projection[2][0] = -127
        projection[3][1] = 2
        g = [-64, 32, 0, 0, 0, 0, 0, 0]
        # f0: -64 ties to 0, f1: -8128 gives -63, f2: 8128 = 63.5 * 128 ties to 64
        self.assertEqual(model.features(projection, g), [0, -63, 64, 1, 0, 0, 0, 0])
        g = [255, -255, 0, 0, 0, 0, 0, 0]
        self.assertEqual(model.features(projection, g), [2, 127, -128, -4, 0, 0, 0, 0])

    def test_detail(self):
        sums = np.array([16, -16, -17, 48, 4063, 4064, -4096, -4097, -4113])
        self.assertEqual(model.detail_from_sums(sums).tolist(),
                         [1, 0, -1, 2, 127, 127, -128, -128, -128])

    def test_patch_samples(self):
        coefficients = [[[0] * 8 for _ in range(4)] for _ in range(4)]
        coefficients[0][0] = [1, 0, 0, 0, 0, 0, 0, 0]
        coefficients[0][1] = [-1, 0, 0, 0, 0, 0, 0, 0]
        coefficients[2][3] = [3, 0, 0, 0, 0, 0, 0, 0]
        coefficients[3][2] = [-1, -2, 0, 0, 0, 0, 0, 0]
        f = [8, 8, 0, 0, 0, 0, 0, 0]
        samples = model.patch_samples(coefficients, f)
        self.assertEqual(samples[0][0], 1)
        self.assertEqual(samples[0][1], 0)
        self.assertEqual(samples[2][3], 2)
        self.assertEqual(samples[3][2], -1)
        self.assertEqual(samples[1][1], 0)


class Gradients(unittest.TestCase):

    def test_values(self):
        q = [[10, 20, 30], [40, 50, 60], [70, 80, 95]]
        g = model.gradients(q)
        self.assertEqual(g, [20, 60, 85, 40, 0, 0, 5, 0])
        self.assertEqual(model.activity(g), 205)
        self.assertFalse(model.is_flat(g, 205))
        self.assertTrue(model.is_flat(g, 206))
        self.assertFalse(model.is_flat(g, 0))
        self.assertTrue(model.is_flat(g, 2047))

    def test_window_bus(self):
        q = [[1, 2, 3], [4, 5, 6], [7, 8, 9]]
        self.assertEqual(model.window_word(q), 0x090807060504030201)


class Borders(unittest.TestCase):

    def test_window_replicates(self):
        image = [[1, 2], [3, 4]]
        self.assertEqual(model.window(image, 0, 0), [[1, 1, 2], [1, 1, 2], [3, 3, 4]])
        self.assertEqual(model.window(image, 1, 1), [[1, 2, 2], [3, 4, 4], [3, 4, 4]])

    def numbered_samples(self, width, height):
        samples = np.zeros((height, width, 4, 4), dtype=np.int64)
        for y in range(height):
            for x in range(width):
                for r in range(4):
                    for c in range(4):
                        samples[y, x, r, c] = ((y * width + x) * 16 + r * 4 + c) * 1000 + 1
        return samples

    def test_overlap(self):
        samples = self.numbered_samples(3, 3)
        total = model.detail_sums(samples, 3, 3)
        s = samples
        self.assertEqual(total[0, 0], 4 * s[0, 0, 1, 1])
        self.assertEqual(total[0, 1], 2 * (s[0, 0, 1, 2] + s[0, 1, 1, 0]))
        self.assertEqual(total[2, 2], s[0, 0, 3, 3] + s[0, 1, 3, 1] + s[1, 0, 1, 3] + s[1, 1, 1, 1])
        self.assertEqual(total[3, 4], s[1, 1, 2, 3] + s[1, 2, 2, 1] + s[2, 1, 0, 3] + s[2, 2, 0, 1])
        self.assertEqual(total[5, 0], 4 * s[2, 0, 2, 1])
        self.assertEqual(total[5, 5], 4 * s[2, 2, 2, 2])
        self.assertEqual(total[1, 5], 2 * (s[0, 2, 2, 2] + s[1, 2, 0, 2]))


class Search(unittest.TestCase):

    def dictionary(self, anchors):
        rows = zero_matrix(256, 8)
        for index, values in anchors.items():
            rows[index] = values + [0] * (8 - len(values))
        return rows

    def test_correlation(self):
        rows = self.dictionary({7: [1, -2, 3]})
        f = [10, 20, -30, 0, 0, 0, 0, 0]
        self.assertEqual(int(model.correlations(rows, f)[7]), -120)
        self.assertEqual(model.search(rows, f), (7, 120))

    def test_negation_tie(self):
        f = [5, -3, 2, 0, 0, 0, 0, 1]
        self.assertEqual(model.search(self.dictionary({1: [4, 1, 1], 3: [-4, -1, -1]}), f), (1, 19))
        self.assertEqual(model.search(self.dictionary({1: [-4, -1, -1], 3: [4, 1, 1]}), f), (1, 19))

    def test_equal_scores(self):
        f = [3, 3, 0, 0, 0, 0, 0, 0]
        self.assertEqual(model.search(self.dictionary({5: [2, 1], 2: [1, 2]}), f), (2, 9))

    def test_anchor_zero(self):
        f = [3, 3, 0, 0, 0, 0, 0, 0]
        self.assertEqual(model.search(self.dictionary({}), f), (0, 0))
        self.assertEqual(model.search(self.dictionary({9: [1, -1]}), f), (0, 0))


class Tables(unittest.TestCase):

    def test_address_map(self):
        tables = model.Tables()
        tables.write(0x1008, 0x04030201)
        tables.write(0x100C, 0x08070605)
        self.assertEqual(tables.projection_word(1), 0x0807060504030201)
        tables.write(0x8000 | (1 << 13) | ((4 * 5 + 2) << 3) | 4, 0xAABBCCDD)
        self.assertEqual(tables.banks[1][22], [None, 0xAABBCCDD])
        with self.assertRaises(model.UnwrittenWord):
            tables.bank_word(1, 22)

    def test_writes_round_trip(self):
        tables = small_tables()
        self.assertEqual(tables.regression(0)[2][3], [1, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(tables.dictionary_matrix()[0].tolist(), [1, 0, 0, 0, 0, 0, 0, 0])


class Frames(unittest.TestCase):

    def test_textured_frame(self):
        # Every window has g0 = 64, so f0 = 64, every sample is 4 and every detail 16 / 32 -> 1
        frame = model.process_frame(small_tables(), [[0, 64], [0, 64]], 192)
        self.assertTrue(all(patch.textured for patch in frame.patches))
        self.assertEqual(frame.patches[0].features, [64, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(frame.patches[0].winner, 0)
        self.assertTrue((frame.detail == 1).all())
        values = [model.beat_value(beat) for beat in frame.beats]
        self.assertEqual(values, [0x10101, 0x20101, 0x00101, 0x20101,
                                  0x00101, 0x20101, 0x00101, 0x20101])

    def test_flat_frame(self):
        frame = model.process_frame(small_tables(), [[0, 64], [0, 64]], 193)
        self.assertFalse(any(patch.textured for patch in frame.patches))
        self.assertTrue((frame.detail == 0).all())


class Framing(unittest.TestCase):
    """All-flat frames (threshold 2047), so only the pixel capture matters."""

    flat = model.encode_geometry(2, 2, 2047)

    def run_stream(self, beats, geometry, **options):
        return model.run_stream(model.Tables(), beats, geometry, **options)

    def test_good_frame(self):
        beats = [(9, 0, 0), (1, 1, 0), (2, 0, 1), (3, 0, 0), (4, 0, 1)]
        result = self.run_stream(beats, [self.flat])
        self.assertEqual(result.dropped, [0])
        self.assertEqual(result.errors, [])
        self.assertEqual(result.frames[0].frame.image, [[1, 2], [3, 4]])
        self.assertEqual(result.frames[0].dropped_before, 1)

    def test_tlast_errors(self):
        beats = [(1, 1, 0), (2, 0, 0), (3, 0, 1), (4, 0, 1)]
        result = self.run_stream(beats, [self.flat])
        self.assertEqual(result.errors, [(1, ["missing tlast"]), (2, ["tlast"])])
        self.assertEqual(result.frames[0].frame.image, [[1, 2], [3, 4]])

    def test_early_tuser(self):
        first = model.encode_geometry(3, 2, 2047)
        second = model.encode_geometry(2, 3, 2047)
        beats = [(1, 1, 0), (2, 0, 0), (3, 0, 1), (4, 0, 0),
                 (5, 1, 0), (6, 0, 1), (7, 0, 0), (8, 0, 1),
                 (10, 1, 0), (11, 0, 1), (12, 0, 0), (13, 0, 1)]
        result = self.run_stream(beats, [first, second, self.flat])
        self.assertEqual(result.frames[0].frame.image, [[1, 2, 3], [4, 5, 6]])
        self.assertEqual(result.errors, [(4, ["tuser"])])
        self.assertEqual(result.dropped, [6, 7])
        self.assertEqual(result.frames[1].frame.image, [[10, 11], [12, 13]])
        self.assertEqual(result.frames[1].dropped_before, 2)

    def test_geometry_clamped(self):
        self.assertEqual(model.decode_geometry(model.encode_geometry(1, 0, 5)), (2, 2, 5))
        self.assertEqual(model.decode_geometry(model.encode_geometry(400, 250, 2047)),
                         (320, 240, 2047))

    def test_disable_aborts(self):
        beats = [(1, 1, 0), (2, 0, 1), (3, 0, 0), (5, 1, 0), (6, 0, 1), (7, 0, 0), (8, 0, 1)]
        result = self.run_stream(beats, [self.flat, self.flat], disables=[3])
        self.assertEqual(result.aborted, [0])
        self.assertEqual(result.errors, [])
        self.assertEqual(len(result.frames), 1)
        self.assertEqual(result.frames[0].frame.image, [[5, 6], [7, 8]])


class Limits(unittest.TestCase):

    detail = np.array([-128, -127, -65, -64, -2, -1, 0, 1, 2, 64, 65, 127])

    def test_clamp(self):
        self.assertEqual(model.limit_detail(self.detail, 0).tolist(), [0] * 12)
        self.assertEqual(model.limit_detail(self.detail, 1).tolist(),
                         [-1, -1, -1, -1, -1, -1, 0, 1, 1, 1, 1, 1])
        self.assertEqual(model.limit_detail(self.detail, 64).tolist(),
                         [-64, -64, -64, -64, -2, -1, 0, 1, 2, 64, 64, 64])
        self.assertEqual(model.limit_detail(self.detail, 127).tolist(),
                         [-127, -127, -65, -64, -2, -1, 0, 1, 2, 64, 65, 127])
        self.assertEqual(model.limit_detail(self.detail, 128).tolist(), self.detail.tolist())

    def test_register_rule(self):
        self.assertEqual(model.decode_limit(200), 128)
        self.assertEqual(model.decode_limit(0x100), 0)
        self.assertEqual(model.decode_limit(0x180), 128)
        self.assertEqual(model.decode_limit(0x80), 128)
        self.assertEqual(model.decode_limit(0x7F), 127)
        self.assertEqual(model.decode_limit(0xFFFFFF05), 5)

    def test_zero_limit_keeps_marks(self):
        frame = model.process_frame(small_tables(), [[0, 64], [0, 64]], 192, 0)
        self.assertTrue((frame.detail == 0).all())
        values = [model.beat_value(beat) for beat in frame.beats]
        self.assertEqual(values, [0x10000, 0x20000, 0x00000, 0x20000,
                                  0x00000, 0x20000, 0x00000, 0x20000])

    def test_limit_per_frame(self):
        beats = [(0, 1, 0), (64, 0, 1), (0, 0, 0), (64, 0, 1)] * 2
        geometry = [model.encode_geometry(2, 2, 192)] * 2
        result = model.run_stream(small_tables(), beats, geometry, limits=[0, 0x80])
        self.assertEqual([record.limit for record in result.frames], [0, 128])
        self.assertTrue((result.frames[0].frame.detail == 0).all())
        self.assertTrue((result.frames[1].frame.detail == 1).all())
        result = model.run_stream(small_tables(), beats, geometry)
        self.assertTrue(all((record.frame.detail == 1).all() for record in result.frames))
        with self.assertRaises(ValueError):
            model.run_stream(small_tables(), beats, geometry, limits=[0])


class Limited(unittest.TestCase):

    def test_finishing_pass(self):
        self.assertEqual([model.finishing_pass(row, 3) for row in range(6)], [0, 1, 1, 2, 2, 2])

    def test_events(self):
        clamped = np.zeros((6, 4), dtype=bool)
        self.assertEqual(model.clamp_events(clamped), (0, None, None))
        # row 5 comes from the last pass, after row 2 of pass 1
        clamped[5, 0] = clamped[2, 3] = True
        self.assertEqual(model.clamp_events(clamped), (2, (2, 3), (2, 3)))
        # rows 1 and 2 share pass 1, so the lower column is finished first
        clamped[2, 1] = True
        clamped[1, 2] = True
        self.assertEqual(model.clamp_events(clamped), (4, (2, 1), (1, 2)))
        # the last pass makes rows 3, 4 and 5 column by column
        clamped = np.zeros((6, 4), dtype=bool)
        clamped[4, 3] = clamped[5, 1] = True
        self.assertEqual(model.clamp_events(clamped), (2, (5, 1), (4, 3)))

    def test_flag(self):
        frame = model.process_frame(small_tables(), [[0, 64], [0, 64]], 192)
        self.assertFalse(frame.limited)
        self.assertTrue(model.process_frame(small_tables(), [[0, 64], [0, 64]], 192, 0).limited)
        self.assertFalse(model.process_frame(small_tables(), [[0, 64], [0, 64]], 192, 1).limited)
        self.assertFalse(model.process_frame(small_tables(), [[0, 64], [0, 64]], 193, 0).limited)

    def test_lines(self):
        beats = [(0, 1, 0), (64, 0, 1), (0, 0, 0), (64, 0, 1)] * 2
        geometry = [model.encode_geometry(2, 2, 192)] * 2
        result = model.run_stream(small_tables(), beats, geometry, limits=[0, 0x80])
        none = model.NO_SAMPLE
        self.assertEqual(model.limited_lines(result),
                         [[16, 0, 0, 0, 0], [0, none, none, none, none]])


class CommittedLimited(unittest.TestCase):
    """The LIMITED folders beside this model equal a fresh generation."""

    def test_equal(self):
        committed = Path(__file__).resolve().parents[1] / "tests" / "cases"
        folders = sorted(path for path in committed.glob("limited*") if path.is_dir())
        self.assertIn(committed / "limited", folders, f"no LIMITED folders in {committed}")
        with tempfile.TemporaryDirectory() as fresh:
            with contextlib.redirect_stdout(io.StringIO()):
                self.assertEqual(gen_cases.main(["--out", fresh]), 0)
            for folder in folders:
                names = sorted(path.name for path in folder.iterdir())
                other = Path(fresh) / folder.name
                self.assertEqual(names, sorted(path.name for path in other.iterdir()), folder.name)
                _, mismatch, errors = filecmp.cmpfiles(folder, other, names, shallow=False)
                self.assertEqual(mismatch + errors, [], folder.name)


if __name__ == "__main__":
    unittest.main()
