#!/usr/bin/env python3
"""Writes the testbench's vector cases in tests/cases from the reference models."""

import argparse
import json
import os
import sys

import numpy as np

import pd_model
import stats_model
from stats_model import (REG_BAYER, REG_BPF0_COEF, REG_BPF0_CTRL, REG_BPF1_COEF,
                         REG_BPF1_CTRL, REG_CONTROL, REG_HIST, REG_LUMA,
                         REG_PD_WINDOWS, REG_ZONE)

SLICES = 4
BODY_BEATS = SLICES * stats_model.READ_WORDS
MIN_BLANKING = 64
ROW_PAIR_CYCLES = 4300

# A statistics packet is 2,049 beats and packets leave one at a time, so every
# frame is recorded only if a frame and its blanking last longer than a
# packet. The margin covers frame_done latency and an autofocus packet.
FRAME_PERIOD = 2400


def zone_value(width, height):
    return (height << 16) | width


def hist_value(offset, shift):
    return (shift << 16) | offset


def coef_value(taps):
    return sum((tap & 0xFF) << (8 * k) for k, tap in enumerate(taps[:4]))


def ctrl_value(taps, shift):
    return (shift << 16) | (taps[4] & 0xFF)


def filter_writes(frame, taps0, shift0, taps1, shift1):
    return [
        (frame, REG_BPF0_COEF, coef_value(taps0)),
        (frame, REG_BPF0_CTRL, ctrl_value(taps0, shift0)),
        (frame, REG_BPF1_COEF, coef_value(taps1)),
        (frame, REG_BPF1_CTRL, ctrl_value(taps1, shift1)),
    ]


class Case:
    def __init__(self, name, width, height, purpose):
        self.name = name
        self.width = width
        self.height = height
        self.purpose = purpose
        self.frames = []
        self.writes = []
        self.pd_frames = []
        self.pd_windows = 1
        self.pd_notes = []
        self.pd_expect = []
        self.outcomes = None
        self.notes = []

    @property
    def blanking(self):
        return max(MIN_BLANKING, FRAME_PERIOD - self.width * self.height)

    @property
    def all_recorded(self):
        return self.outcomes is None

    def add_frame(self, strips):
        strips = np.asarray(strips, dtype=np.int64)
        assert strips.shape == (SLICES, self.height, self.width)
        assert strips.min() >= 0 and strips.max() <= 0xFFFF
        self.frames.append(strips)

    def add_pd_frame(self, windows, notes, expects):
        assert len(windows) == self.pd_windows
        for beats in windows:
            assert beats.shape == (pd_model.SAMPLES,)
        self.pd_frames.append(windows)
        self.pd_notes.append(notes)
        self.pd_expect.append(expects)

    def frame_registers(self):
        registers = dict(stats_model.RESET_VALUES)
        for frame in range(len(self.frames)):
            for write_frame, address, data in self.writes:
                if write_frame == frame:
                    registers[address] = data
            yield dict(registers)


# Content

def smooth_field(rng, height, width, cell):
    """Random field with detail on the scale of cell samples, in 0 .. 1."""
    grid = rng.random((height // cell + 3, width // cell + 3))
    rows = np.arange(height) / cell
    columns = np.arange(width) / cell
    across = np.array([np.interp(columns, np.arange(grid.shape[1]), line)
                       for line in grid])
    field = np.array([np.interp(rows, np.arange(grid.shape[0]), across[:, k])
                      for k in range(width)]).T
    return field


def scene(rng, height, width, frame):
    """Linear RGB scene in 0 .. 1 with gradients, objects, texture and highlights."""
    rows = np.arange(height)[:, None]
    columns = np.arange(width)[None, :]
    light = 0.45 + 0.35 * columns / width + 0.15 * rows / height
    image = np.stack([light * 0.7, light * 0.95, light * 0.6], axis=-1)
    texture = smooth_field(rng, height, width, 5) - 0.5
    image = image * (1.0 + 0.35 * texture[..., None])

    # Objects move two columns a frame
    objects = np.random.default_rng(11)
    for _ in range(9):
        top = int(objects.integers(0, height - 6))
        left = int(objects.integers(0, width - 6)) + 2 * frame
        size = (int(objects.integers(5, height // 2)), int(objects.integers(5, width // 4)))
        reflectance = objects.random(3) * 0.9 + 0.05
        if objects.random() < 0.5:
            inside = ((rows >= top) & (rows < top + size[0])
                      & (columns >= left) & (columns < left + size[1]))
        else:
            radius = size[0] / 2
            inside = ((rows - top - radius) ** 2 + (columns - left - radius) ** 2
                      < radius ** 2)
        image = np.where(inside[..., None], reflectance * light[..., None], image)

    # Fine grating for the band-pass filters
    grating = ((rows > height // 3) & (rows < 2 * height // 3)
               & (columns > width // 2) & (columns < width // 2 + width // 6))
    stripes = 0.5 + 0.45 * np.sin(2 * np.pi * columns / 7.0 + frame)
    image = np.where(grating[..., None], image * stripes[..., None] * 1.6, image)

    # Clipped highlight and a crushed shadow
    highlight = (rows - height // 4) ** 2 + (columns - width // 5 - frame) ** 2 < 16
    image = np.where(highlight[..., None], 1.3, image)
    shadow = (rows > height - 5) & (columns < width // 6)
    image = np.where(shadow[..., None], 0.0, image)
    return image


def mosaic(rng, image, bayer, peak=3900.0, black=64):
    """12-bit Bayer samples of an RGB image, with shot and read noise."""
    height, width, _ = image.shape
    codes = stats_model.color_codes(height, width, bayer)
    channel = np.array([0, 1, 1, 2])[codes]
    linear = np.take_along_axis(image, channel[..., None], axis=-1)[..., 0]
    signal = black + peak * linear
    noisy = signal + rng.normal(0.0, 1.0, signal.shape) * np.sqrt(np.maximum(signal, 1.0) + 16.0)
    return np.clip(np.rint(noisy), 0, 4095).astype(np.int64)


def split_strips(samples, width):
    return np.stack([samples[:, k * width:(k + 1) * width] for k in range(SLICES)])


def textured_row(rng, length, cell, ramp):
    points = rng.random(length // cell + 4)
    base = np.interp(np.arange(length) / cell, np.arange(points.size), points)
    base = base + 0.15 * rng.random(length) + ramp * np.arange(length) / length
    return 250.0 + 3500.0 * (base - base.min()) / (base.max() - base.min())


def row_pair(rng, disparity, noise=6.0, upper=0, cell=6, ramp=0.0):
    """tdata of a textured row pair whose right row lies disparity samples right."""
    pad = 80
    base = textured_row(rng, pd_model.SAMPLES + 2 * pad, cell, ramp)
    positions = np.arange(pd_model.SAMPLES) + pad
    left = base[positions]
    right = np.interp(positions - disparity, np.arange(base.size), base)
    if noise:
        left = left + rng.normal(0.0, noise, left.shape)
        right = right + rng.normal(0.0, noise, right.shape)
    return pack_row_pair(left, right, rng, upper)


def stepped_row_pair(rng, disparity, step=37):
    """Row pair from a walk of equal steps, so an integer disparity fits exactly."""
    pad = 80
    length = pd_model.SAMPLES + 2 * pad
    walk = np.zeros(length)
    walk[0] = 2000
    for k in range(1, length):
        direction = 1 if rng.random() < 0.5 else -1
        if not step <= walk[k - 1] + direction * step <= 4095 - step:
            direction = -direction
        walk[k] = walk[k - 1] + direction * step
    positions = np.arange(pd_model.SAMPLES) + pad
    return pack_row_pair(walk[positions], walk[positions - disparity], rng, 0)


def flat_row_pair(left_level, right_level):
    left = np.full(pd_model.SAMPLES, float(left_level))
    right = np.full(pd_model.SAMPLES, float(right_level))
    return pack_row_pair(left, right, None, 0)


def pack_row_pair(left, right, rng, upper):
    left = np.clip(np.rint(left), 0, 4095).astype(np.int64)
    right = np.clip(np.rint(right), 0, 4095).astype(np.int64)
    beats = left | (right << 16)
    if upper:
        junk = rng.integers(0, 16, (2, pd_model.SAMPLES))
        beats = beats | (junk[0] << 12) | (junk[1] << 28)
    return beats


def add_junk(rng, strips):
    """Set the ignored bits 15:12 of every sample."""
    return strips | (rng.integers(1, 16, strips.shape) << 12)


# Cases

WORKLOAD_FILTERS = ((40, -12, -6, -2, 0), 2, (24, 8, -4, -10, -6), 3)


def workload():
    case = Case("workload", 64, 64,
                "All four slices streaming textured frames with edges while six "
                "back-to-back row pairs run through the correlator. Measures pixel "
                "stalls and the row-pair interval and gives the activity for power.")
    rng = np.random.default_rng(1001)
    case.pd_windows = 3
    case.writes = [
        (0, REG_CONTROL, 3),
        (0, REG_PD_WINDOWS, case.pd_windows),
        (0, REG_ZONE, zone_value(8, 8)),
        (0, REG_BAYER, 0),
        (0, REG_HIST, hist_value(0, 8)),
    ] + filter_writes(0, *WORKLOAD_FILTERS)
    for frame in range(3):
        image = scene(rng, case.height, SLICES * case.width, frame)
        case.add_frame(split_strips(mosaic(rng, image, 0), case.width))

    case.add_pd_frame(
        [stepped_row_pair(rng, 5), row_pair(rng, -11.4), row_pair(rng, 23.7)],
        ["integer +5", "-11.4", "+23.7"],
        [dict(index=37, fraction=0, flag=0), None, None])
    case.add_pd_frame(
        [row_pair(rng, 40.0, cell=40, ramp=4.0), row_pair(rng, -45.0, cell=40, ramp=4.0),
         flat_row_pair(1000, 1200)],
        ["+40 on a defocused ramp, beyond the range",
         "-45 on a defocused ramp, beyond the range", "flat, 1000 against 1200"],
        [dict(index=63, flag=1), dict(index=0, flag=1), dict(index=0, flag=1)])
    case.notes.append("Every frame uses the same configuration, so frames can be "
                      "replayed after a core reset with frame 0's writes.")
    return case


def hist_hits():
    case = Case("hist_hits", 64, 16,
                "Constant and alternating samples so that histogram words are hit "
                "on back-to-back cycles and two cycles apart, in both banks and at "
                "both ends of the bin range.")
    rng = np.random.default_rng(1002)
    case.writes = [
        (0, REG_CONTROL, 1),
        (0, REG_ZONE, zone_value(8, 2)),
        (0, REG_HIST, hist_value(0, 8)),
        (1, REG_ZONE, zone_value(7, 2)),
        (1, REG_HIST, hist_value(1000, 6)),
        (1, REG_LUMA, 0x11223344),
    ] + filter_writes(1, *WORKLOAD_FILTERS) + [
        (2, REG_ZONE, zone_value(8, 2)),
        (2, REG_HIST, hist_value(4000, 0)),
        (2, REG_LUMA, 0x80402010),
    ] + filter_writes(2, (64, -32, 0, 0, 0), 4, (16, 16, 16, 16, -56), 1)
    settings = [(0, 8), (1000, 6), (4000, 0)]

    patterns = [
        [0] * 8,
        [15] * 8,
        [0, 1] * 4,
        [1, 5] * 4,
        [9, 13] * 4,
        [4, 12] * 4,
        [2, 2, 6, 2, 2, 6, 2, 2],
        [8, 8, 0, 0, 8, 8, 0, 0],
        [3, 7, 11, 15, 15, 11, 7, 3],
        [14, 15, 14, 15, 10, 10, 10, 10],
        None,
        None,
    ]
    for frame, (offset, shift) in enumerate(settings):
        samples = np.zeros((case.height, SLICES * case.width), dtype=np.int64)
        for row in range(case.height):
            for group in range(samples.shape[1] // 8):
                pattern = patterns[(row * 3 + group) % len(patterns)]
                if pattern is None:
                    values = boundary_values(rng, offset, shift)
                else:
                    values = [value_in_bin(rng, offset, shift, b) for b in pattern]
                samples[row, 8 * group:8 * group + 8] = values
        strips = split_strips(samples, case.width)
        if frame == 2:
            strips = add_junk(rng, strips)
        case.add_frame(strips)
    case.notes.append("Frame 2 sets the ignored bits 15:12 of every sample.")
    case.notes.append("Frames 1 and 2 change the luma weights and both filters, so a "
                      "frame that takes another frame's configuration shows it.")
    return case


def value_in_bin(rng, offset, shift, bin_index):
    low = offset + (bin_index << shift)
    high = low + (1 << shift) - 1
    if bin_index == 0 and offset > 0:
        low = 0
    if bin_index == 15:
        high = 4095
    assert low <= 4095, "bin not reachable with these settings"
    return int(rng.integers(low, min(high, 4095) + 1))


def boundary_values(rng, offset, shift):
    candidates = [offset - 1, offset, offset + (1 << shift) - 1, offset + (1 << shift),
                  offset + (15 << shift) - 1, offset + (15 << shift), 4095, 0]
    values = [min(max(v, 0), 4095) for v in candidates]
    rng.shuffle(values)
    return values


def small_zones():
    case = Case("small_zones", 64, 8,
                "Smallest zones (4 columns by 1 row) and frames of exactly eight "
                "zone bands, then sharp vertical edges in the last columns of wider "
                "zones, so that energy near zone boundaries is checked.")
    rng = np.random.default_rng(1003)
    filters = ((64, -32, 0, 0, 0), 4, (16, 16, 16, 16, -56), 1)
    case.writes = [
        (0, REG_CONTROL, 1),
        (0, REG_ZONE, zone_value(4, 1)),
        (0, REG_BAYER, 1),
        (0, REG_HIST, hist_value(128, 8)),
    ] + filter_writes(0, *filters) + [
        (1, REG_ZONE, zone_value(8, 1)),
        (2, REG_ZONE, zone_value(5, 1)),
    ]
    full = SLICES * case.width

    noise = rng.integers(0, 4096, (case.height, full))
    case.add_frame(split_strips(noise, case.width))

    for zone_width in (8, 5):
        samples = np.zeros((case.height, full), dtype=np.int64)
        for slice_index in range(SLICES):
            for row in range(case.height):
                line = np.full(case.width, 200)
                level = 200
                for zone in range(8):
                    end = zone_width * (zone + 1)
                    step = end - 1 - (row + zone + slice_index) % 3
                    level = 3800 if level == 200 else 200
                    line[step:] = level
                if row % 2:
                    line[zone_width * 8 - 1] = 4095
                samples[row, slice_index * case.width:(slice_index + 1) * case.width] = line
        case.add_frame(split_strips(samples, case.width))
    case.notes.append("Frame 0 has zones over columns 0 to 31 only, so columns 32 "
                      "to 63 feed the filters of columns 24 to 31 but count nowhere.")
    return case


def config_change():
    case = Case("config_change", 64, 32,
                "Every shadowed register changes between frames. The bench writes "
                "each frame's registers during the frame before and commits them.")
    rng = np.random.default_rng(1004)
    case.pd_windows = 3
    case.writes = [
        (0, REG_CONTROL, 3),
        (0, REG_PD_WINDOWS, case.pd_windows),
        (0, REG_ZONE, zone_value(8, 4)),
        (0, REG_HIST, hist_value(0, 8)),
    ] + filter_writes(0, *WORKLOAD_FILTERS) + [
        (1, REG_ZONE, zone_value(6, 3)),
        (1, REG_BAYER, 3),
        (1, REG_HIST, hist_value(512, 7)),
        (1, REG_LUMA, 0x04030201),
    ] + filter_writes(1, (-128, 127, 127, 127, 127), 0, (127, -128, 0, 0, 0), 15) + [
        (2, REG_ZONE, zone_value(5, 4)),
        (2, REG_BAYER, 1),
        (2, REG_HIST, hist_value(300, 4)),
        (2, REG_LUMA, 0xFF00FF80),
    ] + filter_writes(2, (0, 0, 0, 0, 100), 5, (-20, 10, 0, 0, 0), 0) + [
        (3, REG_ZONE, zone_value(7, 2)),
        (3, REG_BAYER, 2),
        (3, REG_HIST, hist_value(4095, 15)),
    ] + filter_writes(3, (1, 0, 0, 0, -1), 8, (-64, 32, 0, 0, 0), 3)
    bayer_by_frame = [0, 3, 1, 2]
    for frame in range(4):
        image = scene(rng, case.height, SLICES * case.width, frame)
        strips = split_strips(mosaic(rng, image, bayer_by_frame[frame]), case.width)
        case.add_frame(add_junk(rng, strips))

    case.add_pd_frame(
        [row_pair(rng, 2.5, upper=1), row_pair(rng, -17.25, upper=1),
         stepped_row_pair(rng, -7)],
        ["+2.5, bits 15:12 and 31:28 set", "-17.25, bits 15:12 and 31:28 set",
         "integer -7"],
        [None, None, dict(index=25, fraction=0, flag=0)])
    case.notes.append("Every pixel and phase-detect beat sets the ignored upper bits.")
    case.notes.append("LUMA keeps its reset value in frame 0.")
    return case


def short_frames():
    case = Case("short_frames", 32, 32,
                "Short textured frames for the reset, overrun, ring and BIST runs, "
                "with every register written at frame 0 only.")
    rng = np.random.default_rng(1005)
    case.writes = [
        (0, REG_CONTROL, 3),
        (0, REG_ZONE, zone_value(4, 4)),
    ] + filter_writes(0, *WORKLOAD_FILTERS)
    for frame in range(4):
        image = scene(rng, case.height, SLICES * case.width, frame)
        case.add_frame(split_strips(mosaic(rng, image, 0), case.width))
    case.add_pd_frame([stepped_row_pair(rng, -32)], ["integer -32, lowest shift"],
                      [dict(index=0, flag=1, sad=0)])
    case.add_pd_frame([stepped_row_pair(rng, 31)], ["integer +31, highest shift"],
                      [dict(index=63, flag=1, sad=0)])
    case.notes.append("BAYER, HIST, LUMA and PD_WINDOWS keep their reset values.")
    return case


def frame_abort():
    case = Case("frame_abort", 32, 32,
                "Frame 1 is programmed with five-row zone bands, so its eighth band "
                "never ends and frame 2's tuser aborts it.")
    rng = np.random.default_rng(1006)
    case.writes = [
        (0, REG_CONTROL, 1),
        (0, REG_ZONE, zone_value(4, 4)),
    ] + filter_writes(0, *WORKLOAD_FILTERS) + [
        (1, REG_ZONE, zone_value(4, 5)),
        (2, REG_ZONE, zone_value(4, 4)),
    ]
    for frame in range(4):
        image = scene(rng, case.height, SLICES * case.width, frame)
        case.add_frame(split_strips(mosaic(rng, image, 0), case.width))
    case.outcomes = ["recorded", "aborted", "skipped", "recorded"]
    return case


def narrow_zones():
    case = Case("narrow_zones", 64, 64,
                "Frame 0 runs on the reset values with only CONTROL written, so it "
                "can follow a core reset at once. Frames 1 to 3 have zones wider "
                "than the strip allows, so their rows end inside a zone one to "
                "three columns wide and the zones beyond the strip read zero.")
    rng = np.random.default_rng(1007)
    case.writes = [
        (0, REG_CONTROL, 3),
        (1, REG_ZONE, zone_value(9, 7)),
        (1, REG_BAYER, 2),
        (1, REG_HIST, hist_value(200, 7)),
        (1, REG_LUMA, 0x20406080),
    ] + filter_writes(1, *WORKLOAD_FILTERS) + [
        (2, REG_ZONE, zone_value(61, 3)),
        (2, REG_BAYER, 1),
        (2, REG_HIST, hist_value(0, 6)),
    ] + filter_writes(2, (64, -32, 0, 0, 0), 4, (16, 16, 16, 16, -56), 1) + [
        (3, REG_ZONE, zone_value(31, 2)),
        (3, REG_BAYER, 3),
    ]
    bayer_by_frame = [0, 2, 1, 3]
    for frame in range(4):
        image = scene(rng, case.height, SLICES * case.width, frame)
        case.add_frame(split_strips(mosaic(rng, image, bayer_by_frame[frame]), case.width))

    case.add_pd_frame([row_pair(rng, 9.6)], ["+9.6"], [None])
    case.add_pd_frame([stepped_row_pair(rng, -3)], ["integer -3"],
                      [dict(index=29, fraction=0, flag=0)])
    case.notes.append("Frame 1 has 9 x 7 zones, so zone column 7 is column 63 alone "
                      "and rows 56 to 63 count nowhere.")
    case.notes.append("Frame 2 has 61 x 3 zones, so zone column 1 is columns 61 to 63, "
                      "zone columns 2 to 7 read zero, and rows 24 to 63 count nowhere.")
    case.notes.append("Frame 3 has 31 x 2 zones, so zone column 2 is columns 62 and 63, "
                      "zone columns 3 to 7 read zero, and rows 16 to 63 count nowhere.")
    return case


CASES = [workload, hist_hits, small_zones, config_change, short_frames, frame_abort,
         narrow_zones]


# Output

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write("".join(f"{int(word):0{digits}x}\n" for word in words))


def pixel_words(case, slice_index):
    words = []
    for strips in case.frames:
        strip = strips[slice_index]
        flags = np.zeros(strip.shape, dtype=np.int64)
        flags[:, -1] |= 1 << 16
        flags[0, 0] |= 1 << 17
        words.extend((strip | flags).ravel().tolist())
    return words


def pd_words(case):
    words = []
    for windows in case.pd_frames:
        for window, beats in enumerate(windows):
            flags = np.zeros(beats.shape, dtype=np.int64)
            flags[-1] |= 1 << 32
            if window == 0:
                flags[0] |= 1 << 33
            words.extend((beats | flags).tolist())
    return words


def expected_stats(case):
    words = []
    configs = []
    for frame, registers in enumerate(case.frame_registers()):
        config = stats_model.SliceConfig.from_registers(registers)
        configs.append(config)
        outcome = "recorded" if case.outcomes is None else case.outcomes[frame]
        if outcome == "aborted":
            words.extend([0] * BODY_BEATS)
            continue
        assert case.height >= 8 * config.zone_height

        # Zone columns that the strip reaches hold samples, and the rest read zero
        reached = min(stats_model.ZONE_COLUMNS, -(-case.width // config.zone_width))
        for slice_index in range(SLICES):
            statistics = stats_model.frame_statistics(case.frames[frame][slice_index], config)
            counted = statistics.samples_counted.reshape(stats_model.ZONE_ROWS,
                                                         stats_model.ZONE_COLUMNS)
            assert counted[:, :reached].min() > 0
            words.extend(stats_model.readout_words(statistics))
            beyond = [8 * row + column for row in range(stats_model.ZONE_ROWS)
                      for column in range(reached, stats_model.ZONE_COLUMNS)]
            assert not any(statistics.hist[zone].any() for zone in beyond)
            assert not any(stats_model.zone_word(statistics, zone) for zone in beyond)
    return words, configs


def expected_af(case):
    words = []
    records = []
    for frame, windows in enumerate(case.pd_frames):
        results = []
        for window, beats in enumerate(windows):
            left, right = pd_model.split_beats(beats)
            result = pd_model.window_result(left, right)
            expect = case.pd_expect[frame][window]
            if expect is not None:
                check_window(case, frame, window, result, expect)
            results.append(result.word)
            records.append(dict(frame=frame, window=window,
                                content=case.pd_notes[frame][window],
                                minimum_index=result.minimum_index,
                                minimum_sad=result.minimum_sad,
                                fraction=result.fraction, flag=result.flag,
                                displacement=result.displacement,
                                word=f"{result.word:08x}"))
        words.extend(results + [0] * (pd_model.WINDOWS_PER_HALF - len(results)))
    return words, records


def check_window(case, frame, window, result, expect):
    actual = dict(index=result.minimum_index, fraction=result.fraction,
                  flag=result.flag, sad=result.minimum_sad)
    for key, value in expect.items():
        if actual[key] != value:
            raise AssertionError(f"{case.name}: phase-detect frame {frame} window "
                                 f"{window} gives {key} {actual[key]}, not {value}")


def config_record(config):
    return dict(zone_width=config.zone_width, zone_height=config.zone_height,
                bayer=config.bayer, hist_offset=config.hist_offset,
                hist_shift=config.hist_shift, luma_weights=list(config.luma_weights),
                filter_coefs=[list(c) for c in config.filter_coefs],
                filter_shifts=list(config.filter_shifts))


def expected_behaviour(case):
    if case.all_recorded:
        lines = [f"every frame recorded and streamed, SKIP_COUNT 0 and ABORT_COUNT 0 "
                 f"with {case.blanking} cycles of blanking"]
    else:
        lines = [f"frame {frame} {outcome}" for frame, outcome in enumerate(case.outcomes)]
        skips = case.outcomes.count("skipped")
        aborts = case.outcomes.count("aborted")
        lines.append(f"SKIP_COUNT {skips} and ABORT_COUNT {aborts} at the end, "
                     f"with {case.blanking} cycles of blanking")
    if case.pd_frames:
        lines.append(f"{len(case.pd_frames)} autofocus packets of "
                     f"{1 + (case.pd_windows + 1) // 2} beats, PD_DROP_COUNT 0")
    return lines


def write_case(case, out):
    folder = os.path.join(out, case.name)
    os.makedirs(folder, exist_ok=True)

    stats_words, configs = expected_stats(case)
    af_words, pd_records = expected_af(case)

    params = [case.width, case.height, len(case.frames), len(case.pd_frames),
              case.pd_windows, len(case.writes), 1 if case.all_recorded else 0,
              case.blanking]
    write_hex(os.path.join(folder, "params.hex"), params, 8)
    writes = sorted(case.writes, key=lambda write: write[0])
    config_words = [(frame << 48) | (address << 32) | data for frame, address, data in writes]
    write_hex(os.path.join(folder, "config.hex"), config_words, 16)
    for slice_index in range(SLICES):
        write_hex(os.path.join(folder, f"pix{slice_index}.hex"),
                  pixel_words(case, slice_index), 5)
    write_hex(os.path.join(folder, "pd.hex"), pd_words(case), 9)
    write_hex(os.path.join(folder, "expect_stats.hex"), stats_words, 16)
    write_hex(os.path.join(folder, "expect_af.hex"), af_words, 8)

    pixel_cycles = len(case.frames) * (case.width * case.height + case.blanking)
    pd_cycles = sum(len(windows) for windows in case.pd_frames) * ROW_PAIR_CYCLES
    behaviour = expected_behaviour(case)
    record = dict(
        case=case.name,
        generator="python3 model/gen_cases.py --out tests/cases",
        purpose=case.purpose,
        params=dict(width=case.width, height=case.height, frames=len(case.frames),
                    pd_frames=len(case.pd_frames), pd_windows=case.pd_windows,
                    writes=len(case.writes), all_recorded=case.all_recorded,
                    blanking=case.blanking),
        writes=[dict(frame=f, address=f"0x{a:02x}", data=f"0x{d:08x}") for f, a, d in writes],
        frame_config=[config_record(config) for config in configs],
        frame_outcome=case.outcomes or ["recorded"] * len(case.frames),
        expected=behaviour,
        pd_windows=pd_records,
        estimated_cycles=max(pixel_cycles, pd_cycles),
        notes=case.notes,
    )
    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")

    print(f"{case.name}: {len(case.frames)} frames of {case.width} x {case.height}, "
          f"{len(case.pd_frames)} phase-detect frames of {case.pd_windows} windows, "
          f"about {record['estimated_cycles']} cycles")
    for line in behaviour:
        print(f"  {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the case folders")
    parser.add_argument("--case", action="append", help="write only this case")
    arguments = parser.parse_args()

    builders = {builder.__name__: builder for builder in CASES}
    names = arguments.case or list(builders)
    for name in names:
        if name not in builders:
            sys.exit(f"unknown case {name}; cases are {', '.join(builders)}")
        write_case(builders[name](), arguments.out)


if __name__ == "__main__":
    main()
