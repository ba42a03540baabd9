"""Reference model of the phase-detect correlation, fit and autofocus packet."""

from dataclasses import dataclass

import numpy as np

SAMPLES = 1024
SHIFTS = 64
CENTRE = 32
FIRST = 32
LAST = 991
SAMPLE_MASK = 0xFFF
WINDOWS_PER_HALF = 128


def split_beats(tdata):
    """Left and right samples of a row pair from its 1,024 tdata words."""
    beats = np.asarray(tdata, dtype=np.int64)
    return beats & SAMPLE_MASK, (beats >> 16) & SAMPLE_MASK


def sad_curve(left, right):
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    span = left[FIRST:LAST + 1]
    curve = np.zeros(SHIFTS, dtype=np.int64)
    for shift in range(SHIFTS):
        start = FIRST + shift - CENTRE
        partner = right[start:start + span.size]
        curve[shift] = np.abs(span - partner).sum()
    if curve.max() >= 1 << 22:
        raise AssertionError("SAD exceeds 22 bits")
    return curve


def fit_fraction(a, b, c):
    """Subpixel fraction in 1/256 sample, or None where the divide is skipped."""
    numerator = a - c
    denominator = 2 * (a + c - 2 * b)
    if denominator == 0:
        return None

    # Truncate the magnitude, then apply the sign
    magnitude = (abs(numerator) * 256) // denominator
    return -magnitude if numerator < 0 else magnitude


@dataclass
class WindowResult:
    minimum_index: int
    minimum_sad: int
    fraction: int
    flag: int

    @property
    def displacement(self):
        return (self.minimum_index - CENTRE) * 256 + self.fraction

    @property
    def word(self):
        return ((self.displacement & 0xFFFF)
                | (self.flag << 16)
                | ((self.minimum_sad >> 8) << 18))


def window_result(left, right):
    curve = sad_curve(left, right)
    index = int(np.argmin(curve))
    fraction = None
    if 0 < index < SHIFTS - 1:
        fraction = fit_fraction(int(curve[index - 1]), int(curve[index]),
                                int(curve[index + 1]))
    flag = 1 if fraction is None else 0
    return WindowResult(index, int(curve[index]), fraction or 0, flag)


def autofocus_packet(frame_number, drop_count, results):
    """Header and body beats of an autofocus packet for a frame's result words."""
    count = len(results)
    header = ((0x41 << 56) | ((frame_number & 0xFFFF) << 40)
              | ((drop_count & 0xFFFF) << 16) | count)
    beats = [header]
    for pair in range(0, count, 2):
        low = results[pair]
        high = results[pair + 1] if pair + 1 < count else 0
        beats.append((high << 32) | low)
    return beats
