"""Reference model of a slice's statistics for one frame."""

from dataclasses import dataclass

import numpy as np

ZONE_COLUMNS = 8
ZONE_ROWS = 8
ZONES = ZONE_COLUMNS * ZONE_ROWS
BINS = 16
BIN_MAX = 0xFFFF
SAMPLE_MASK = 0xFFF
CLAMP = 4095
FILTER_REACH = 8
READ_WORDS = 512
HIST_WORDS = 256

COLOR_SUM_BITS = 32
LUMA_SUM_BITS = 40
ENERGY_SUM_BITS = 44

# Register byte addresses
REG_CONTROL = 0x04
REG_ZONE = 0x10
REG_BAYER = 0x14
REG_HIST = 0x18
REG_LUMA = 0x1C
REG_BPF0_COEF = 0x20
REG_BPF0_CTRL = 0x24
REG_BPF1_COEF = 0x28
REG_BPF1_CTRL = 0x2C
REG_PD_WINDOWS = 0x30

RESET_VALUES = {
    REG_CONTROL: 0,
    REG_ZONE: (8 << 16) | 8,
    REG_BAYER: 0,
    REG_HIST: 8 << 16,
    REG_LUMA: 0x1D4B4B4D,
    REG_BPF0_COEF: 0,
    REG_BPF0_CTRL: 0,
    REG_BPF1_COEF: 0,
    REG_BPF1_CTRL: 0,
    REG_PD_WINDOWS: 1,
}


def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


@dataclass
class SliceConfig:
    zone_width: int
    zone_height: int
    bayer: int
    hist_offset: int
    hist_shift: int
    luma_weights: tuple
    filter_coefs: tuple
    filter_shifts: tuple

    @classmethod
    def from_registers(cls, registers):
        zone = registers[REG_ZONE]
        hist = registers[REG_HIST]
        luma = registers[REG_LUMA]
        coefs = []
        shifts = []
        for coef_address, ctrl_address in ((REG_BPF0_COEF, REG_BPF0_CTRL),
                                           (REG_BPF1_COEF, REG_BPF1_CTRL)):
            coef = registers[coef_address]
            ctrl = registers[ctrl_address]
            taps = [signed8(coef >> (8 * k)) for k in range(4)]
            taps.append(signed8(ctrl))
            coefs.append(tuple(taps))
            shifts.append((ctrl >> 16) & 0xF)
        return cls(
            zone_width=zone & 0x1FF,
            zone_height=(zone >> 16) & 0x7FF,
            bayer=registers[REG_BAYER] & 3,
            hist_offset=hist & 0xFFF,
            hist_shift=(hist >> 16) & 0xF,
            luma_weights=tuple((luma >> (8 * k)) & 0xFF for k in range(4)),
            filter_coefs=tuple(coefs),
            filter_shifts=tuple(shifts),
        )

    def check(self):
        if not 4 <= self.zone_width <= 256:
            raise ValueError(f"ZONE_WIDTH {self.zone_width} out of range")
        if not 1 <= self.zone_height <= 1024:
            raise ValueError(f"ZONE_HEIGHT {self.zone_height} out of range")


def zone_map(height, width, config):
    """Zone index of every sample, or -1 outside the 8 x 8 zones."""
    rows = np.arange(height)[:, None]
    columns = np.arange(width)[None, :]
    zone_row = rows // config.zone_height
    zone_column = columns // config.zone_width
    inside = (zone_row < ZONE_ROWS) & (zone_column < ZONE_COLUMNS)
    return np.where(inside, ZONE_COLUMNS * zone_row + zone_column, -1)


def color_codes(height, width, bayer):
    """Colour code {y, x}: 0 R, 1 Gr, 2 Gb, 3 B."""
    y = (np.arange(height)[:, None] & 1) ^ ((bayer >> 1) & 1)
    x = (np.arange(width)[None, :] & 1) ^ (bayer & 1)
    return 2 * y + x


def filter_response(samples, coefs):
    """Signed filter sum y for centres 8 .. width-9, zero elsewhere."""
    height, width = samples.shape
    y = np.zeros((height, width), dtype=np.int64)
    if width < 2 * FILTER_REACH + 1:
        return y
    last = width - FILTER_REACH
    centre = coefs[0] * samples[:, FILTER_REACH:last]
    for tap in range(1, 5):
        before = samples[:, FILTER_REACH - 2 * tap:last - 2 * tap]
        after = samples[:, FILTER_REACH + 2 * tap:last + 2 * tap]
        centre = centre + coefs[tap] * (before + after)
    y[:, FILTER_REACH:last] = centre
    return y


def filter_energy(samples, coefs, shift):
    """Energy of every centre column, zero where the window leaves the row."""
    y = filter_response(samples, coefs)
    if np.any(y >= 1 << 23) or np.any(y < -(1 << 23)):
        raise AssertionError("filter sum exceeds 24 bits")

    # numpy's >> on int64 is arithmetic, as the hardware's >>>
    magnitude = np.minimum(np.abs(y >> shift), CLAMP)
    return magnitude * magnitude


def hist_bins(samples, offset, shift):
    difference = np.maximum(samples - offset, 0)
    return np.minimum(difference >> shift, BINS - 1)


def zone_sum(zones, values):
    inside = zones >= 0
    totals = np.zeros(ZONES, dtype=np.int64)
    np.add.at(totals, zones[inside], values[inside])
    return totals


@dataclass
class FrameStatistics:
    color: np.ndarray    # zone by colour code
    luma: np.ndarray
    energy: np.ndarray   # zone by filter
    hist: np.ndarray     # zone by bin
    samples_counted: np.ndarray


def frame_statistics(tdata, config):
    """Statistics of one strip frame from its raw tdata words."""
    config.check()
    samples = np.asarray(tdata, dtype=np.int64) & SAMPLE_MASK
    height, width = samples.shape
    zones = zone_map(height, width, config)
    colors = color_codes(height, width, config.bayer)

    color = np.zeros((ZONES, 4), dtype=np.int64)
    for code in range(4):
        color[:, code] = zone_sum(zones, np.where(colors == code, samples, 0))

    weights = np.array(config.luma_weights, dtype=np.int64)[colors]
    luma = zone_sum(zones, weights * samples)

    energy = np.zeros((ZONES, 2), dtype=np.int64)
    for index in range(2):
        per_sample = filter_energy(samples, config.filter_coefs[index],
                                   config.filter_shifts[index])
        energy[:, index] = zone_sum(zones, per_sample)

    bins = hist_bins(samples, config.hist_offset, config.hist_shift)
    hist = np.zeros((ZONES, BINS), dtype=np.int64)
    inside = zones >= 0
    np.add.at(hist, (zones[inside], bins[inside]), 1)
    hist = np.minimum(hist, BIN_MAX)

    counted = zone_sum(zones, np.ones_like(samples))

    # The sizes are set so that no sum can wrap; hold the model to that
    if color.max() >= 1 << COLOR_SUM_BITS:
        raise AssertionError("colour sum exceeds 32 bits")
    if luma.max() >= 1 << LUMA_SUM_BITS:
        raise AssertionError("luma sum exceeds 40 bits")
    if energy.max() >= 1 << ENERGY_SUM_BITS:
        raise AssertionError("energy sum exceeds 44 bits")

    return FrameStatistics(color, luma, energy, hist, counted)


def zone_word(statistics, zone):
    """The 256-bit zone word as a Python integer."""
    word = 0
    for code in range(4):
        word |= int(statistics.color[zone, code]) << (32 * code)
    word |= int(statistics.luma[zone]) << 128
    word |= int(statistics.energy[zone, 0]) << 168
    word |= int(statistics.energy[zone, 1]) << 212
    return word


def hist_word(statistics, address):
    zone = address >> 2
    group = address & 3
    word = 0
    for lane in range(4):
        word |= int(statistics.hist[zone, 4 * group + lane]) << (16 * lane)
    return word


def readout_words(statistics):
    """The 512 readout words of a slice's finished copy, in address order."""
    words = [hist_word(statistics, address) for address in range(HIST_WORDS)]
    for zone in range(ZONES):
        full = zone_word(statistics, zone)
        for beat in range(4):
            words.append((full >> (64 * beat)) & ((1 << 64) - 1))
    return words


def stats_header(frame_number, skip_count):
    return (0x53 << 56) | ((frame_number & 0xFFFF) << 40) | ((skip_count & 0xFFFF) << 16)
