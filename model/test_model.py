"""Unit checks of the reference models against hand-worked values."""

import unittest

import numpy as np

from model import pd_model, stats_model


def slice_config(**changes):
    registers = dict(stats_model.RESET_VALUES)
    config = stats_model.SliceConfig.from_registers(registers)
    for name, value in changes.items():
        setattr(config, name, value)
    return config


def equal_step_walk(seed, length, step=37):
    rng = np.random.default_rng(seed)
    walk = [2000]
    for _ in range(length - 1):
        direction = 1 if rng.random() < 0.5 else -1
        if not step <= walk[-1] + direction * step <= 4095 - step:
            direction = -direction
        walk.append(walk[-1] + direction * step)
    return np.array(walk)


class FilterTest(unittest.TestCase):

    def test_one_output_by_hand(self):
        row = np.zeros((1, 17), dtype=np.int64)
        row[0, [0, 2, 4, 6, 8, 10, 12, 14, 16]] = [200, 9, 30, 50, 100, 70, 10, 9, 0]
        row[0, 1::2] = 4000

        # 4*100 - (50+70) + 2*(30+10) + 0*(9+9) - 3*(200+0) = -240, then >>> 1
        energy = stats_model.filter_energy(row, (4, -1, 2, 0, -3), 1)
        self.assertEqual(energy[0, 8], 120 * 120)
        self.assertEqual(np.count_nonzero(energy), 1)

    def test_shift_before_magnitude(self):
        row = np.zeros((1, 17), dtype=np.int64)
        row[0, 8] = 1
        self.assertEqual(stats_model.filter_energy(row, (-1, 0, 0, 0, 0), 4)[0, 8], 1)
        self.assertEqual(stats_model.filter_energy(row, (1, 0, 0, 0, 0), 4)[0, 8], 0)

    def test_clamp(self):
        row = np.full((1, 17), 4095, dtype=np.int64)
        energy = stats_model.filter_energy(row, (127, 0, 0, 0, 0), 0)
        self.assertEqual(energy[0, 8], 4095 * 4095)

    def test_window_inside_row(self):
        row = np.full((2, 32), 1000, dtype=np.int64)
        energy = stats_model.filter_energy(row, (1, 0, 0, 0, 0), 0)
        columns = np.flatnonzero(energy[0])
        self.assertEqual(columns.tolist(), list(range(8, 24)))


class HistogramTest(unittest.TestCase):

    def test_bin_edges(self):
        samples = np.array([0, 255, 256, 319, 320, 1215, 1216, 4095])
        bins = stats_model.hist_bins(samples, 256, 6)
        self.assertEqual(bins.tolist(), [0, 0, 0, 0, 1, 14, 15, 15])

    def test_upper_bits_ignored(self):
        config = slice_config(zone_width=4, zone_height=1, hist_offset=0, hist_shift=8)
        frame = np.full((8, 32), 0xF000 | 300, dtype=np.int64)
        statistics = stats_model.frame_statistics(frame, config)
        self.assertEqual(statistics.hist[0, 1], 4)
        self.assertEqual(statistics.color[0, 0], 600)

    def test_saturation(self):
        config = slice_config(zone_width=256, zone_height=1024)
        frame = np.full((1024, 256), 5, dtype=np.int64)
        statistics = stats_model.frame_statistics(frame, config)
        self.assertEqual(statistics.hist[0, 0], 65535)
        self.assertEqual(statistics.hist[0, 1], 0)


class ZoneWordTest(unittest.TestCase):

    def setUp(self):
        config = slice_config(zone_width=4, zone_height=1, bayer=0, hist_offset=0,
                              hist_shift=8, luma_weights=(1, 2, 3, 4),
                              filter_coefs=((1, 0, 0, 0, 0), (2, 0, 0, 0, 0)),
                              filter_shifts=(0, 0))
        frame = np.full((8, 32), 100, dtype=np.int64)
        self.words = stats_model.readout_words(stats_model.frame_statistics(frame, config))

    def test_color_words(self):
        # Zone 0 is row 0, columns 0 to 3: R Gr R Gr
        self.assertEqual(self.words[256], 200 | (200 << 32))
        self.assertEqual(self.words[257], 0)

        # Zone 8 is row 1: Gb B Gb B
        self.assertEqual(self.words[256 + 32], 0)
        self.assertEqual(self.words[256 + 33], 200 | (200 << 32))

    def test_luma_and_energy_words(self):
        # Zone 2 holds centres 8 to 11, each 100^2 in filter 0 and 200^2 in filter 1
        luma = 1 * 200 + 2 * 200
        energy0 = 4 * 10000
        energy1 = 4 * 40000
        self.assertEqual(self.words[256 + 10], luma | (energy0 << 40))
        self.assertEqual(self.words[256 + 11], energy1 << 20)

        # Zone 0 has no centre inside the window rule
        self.assertEqual(self.words[256 + 2], 1 * 200 + 2 * 200)
        self.assertEqual(self.words[256 + 3], 0)

    def test_hist_words(self):
        self.assertEqual(self.words[0], 4)
        self.assertEqual(self.words[1:4], [0, 0, 0])
        self.assertEqual(len(self.words), 512)

    def test_stats_header(self):
        header = stats_model.stats_header(5, 2)
        self.assertEqual(header, 0x5300_0500_0002_0000)

    def test_bayer_codes(self):
        self.assertEqual(stats_model.color_codes(2, 2, 0).tolist(), [[0, 1], [2, 3]])
        self.assertEqual(stats_model.color_codes(2, 2, 1).tolist(), [[1, 0], [3, 2]])
        self.assertEqual(stats_model.color_codes(2, 2, 3).tolist(), [[3, 2], [1, 0]])


class PhaseDetectTest(unittest.TestCase):

    def row_pair(self, disparity):
        # Equal steps make SAD one shift either side of the match equal, so the
        # fraction of an integer disparity is exactly zero
        walk = equal_step_walk(7, 1024 + 160)
        positions = np.arange(1024) + 80
        return walk[positions], walk[positions - disparity]

    def test_integer_disparities(self):
        for disparity in (5, -7):
            left, right = self.row_pair(disparity)
            result = pd_model.window_result(left, right)
            self.assertEqual(result.displacement, disparity * 256)
            self.assertEqual(result.flag, 0)
            self.assertEqual(result.minimum_sad, 0)

    def test_flat_pair(self):
        left = np.full(1024, 1000)
        right = np.full(1024, 1200)
        result = pd_model.window_result(left, right)
        self.assertEqual(result.flag, 1)
        self.assertEqual(result.displacement, -32 * 256)
        self.assertEqual(result.word, 0xE000 | (1 << 16) | ((960 * 200 >> 8) << 18))

    def test_fit_by_hand(self):
        # n = 60, d = 2 * (140 - 20) = 240, 60 * 256 / 240 = 64
        self.assertEqual(pd_model.fit_fraction(100, 10, 40), 64)

        # n = -7, d = 26, 1792 / 26 = 68.9, truncated before the sign
        self.assertEqual(pd_model.fit_fraction(13, 10, 20), -68)

    def test_result_word(self):
        result = pd_model.WindowResult(minimum_index=30, minimum_sad=0x12345,
                                       fraction=-3, flag=0)
        self.assertEqual(result.word, ((-515) & 0xFFFF) | (0x123 << 18))

    def test_autofocus_packet(self):
        beats = pd_model.autofocus_packet(2, 1, [0x11, 0x22, 0x33])
        self.assertEqual(beats[0], (0x41 << 56) | (2 << 40) | (1 << 16) | 3)
        self.assertEqual(beats[1:], [0x22_0000_0011, 0x33])


class LoopModelTest(unittest.TestCase):
    """The array model against a sample-by-sample reading of the rules."""

    def test_random_frame(self):
        rng = np.random.default_rng(3)
        height, width = 20, 40
        config = slice_config(zone_width=5, zone_height=2, bayer=2, hist_offset=700,
                              hist_shift=7, luma_weights=(29, 150, 76, 255),
                              filter_coefs=((90, -30, -12, 5, -3), (-128, 127, 0, 64, -1)),
                              filter_shifts=(3, 9))
        frame = rng.integers(0, 4096, (height, width))
        statistics = stats_model.frame_statistics(frame, config)

        color = np.zeros((64, 4), dtype=np.int64)
        luma = np.zeros(64, dtype=np.int64)
        energy = np.zeros((64, 2), dtype=np.int64)
        hist = np.zeros((64, 16), dtype=np.int64)
        for r in range(height):
            for c in range(width):
                if r >= 8 * config.zone_height or c >= 8 * config.zone_width:
                    continue
                zone = 8 * (r // config.zone_height) + c // config.zone_width
                x = int(frame[r, c])
                code = 2 * ((r & 1) ^ (config.bayer >> 1)) + ((c & 1) ^ (config.bayer & 1))
                color[zone, code] += x
                luma[zone] += config.luma_weights[code] * x
                d = x - config.hist_offset
                hist[zone, 0 if d < 0 else min(d >> config.hist_shift, 15)] += 1
                if 8 <= c <= width - 9:
                    for index in range(2):
                        k = config.filter_coefs[index]
                        y = k[0] * x + sum(k[t] * (int(frame[r, c - 2 * t]) + int(frame[r, c + 2 * t]))
                                           for t in range(1, 5))
                        v = min(abs(y >> config.filter_shifts[index]), 4095)
                        energy[zone, index] += v * v

        np.testing.assert_array_equal(statistics.color, color)
        np.testing.assert_array_equal(statistics.luma, luma)
        np.testing.assert_array_equal(statistics.energy, energy)
        np.testing.assert_array_equal(statistics.hist, hist)


if __name__ == "__main__":
    unittest.main()
