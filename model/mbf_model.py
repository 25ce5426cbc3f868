import math
from dataclasses import dataclass

import numpy as np

HISTORY_DEPTH = 12
PERIODS = 2048
PATCHES = 4
ELEMENTS = 16
SUB_BEAMS = 2
EMISSION_INDICES = 8
COEF_WORDS = 1024
MAX_OFFSET = PERIODS - 1

CTRL = 0x0000
STATUS = 0x0004
BEATS_IGNORED = 0x0008
APOD0 = 0x0010
APOD1 = 0x0014
PATCH_POS = 0x0020
SRC_XY = 0x0040
SRC_Z = 0x0044
OFFSET = 0x0080
COEF = 0x8000

OKAY = 0
SLVERR = 2


def signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


# tile datapath

def read_point(delay, history_depth=HISTORY_DEPTH):
    delay = np.asarray(delay, dtype=np.int64)
    negative = delay < 0
    integer = (delay >> 20) & 0xF
    fraction = (delay >> 17) & 0x7
    beyond = ~negative & (integer > history_depth - 2)
    age = np.where(negative, 0, np.minimum(integer, history_depth - 2))
    fraction = np.where(negative, 0, fraction)
    return age, fraction, negative | beyond


def interpolate(near, far, fraction):
    return near + (((far - near) * fraction) >> 3)


def apodize(total, weight):
    return (total * weight + 512) >> 10


def split_coefficient(word):
    word = np.asarray(word, dtype=np.uint64)
    delay = (word & 0xFFFFFF).astype(np.int64)
    step = signed((word >> 24 & 0xFFFFFF).astype(np.int64), 24)
    second_step = signed((word >> 48 & 0xFFFF).astype(np.int64), 16)
    return delay, step, second_step


def delay_trajectory(delay, step, second_step, periods=PERIODS):
    delay = np.asarray(delay, dtype=np.int64) & 0xFFFFFF
    step = signed(np.asarray(step, dtype=np.int64), 24)
    second_step = signed(np.asarray(second_step, dtype=np.int64), 16)
    trajectory = np.empty((periods,) + delay.shape, dtype=np.int64)
    for depth in range(periods):
        trajectory[depth] = delay
        delay = signed(delay + step, 25)
        step = signed(step + second_step, 24)
    return trajectory


def tile_emission(samples, coefficients, weights, history_depth=HISTORY_DEPTH):
    """Sums and out-of-range read counts, both [periods, 2], of one tile.

    samples is [periods, 16] and coefficients holds the [16, 2] words of
    element i, sub-beam s.
    """
    samples = np.asarray(samples, dtype=np.int64)
    periods = samples.shape[0]
    delays = delay_trajectory(*split_coefficient(coefficients), periods=periods)
    age, fraction, outside = read_point(delays, history_depth)

    # entries before the emission's first sample read as zero
    history = np.zeros((periods + history_depth - 1, ELEMENTS), dtype=np.int64)
    history[history_depth - 1:] = samples
    row = np.arange(periods).reshape(-1, 1, 1) + history_depth - 1 - age
    element = np.arange(ELEMENTS).reshape(1, -1, 1)
    value = interpolate(history[row, element], history[row - 1, element], fraction)

    total = value.sum(axis=1)
    sums = apodize(total, np.asarray(weights, dtype=np.int64))
    assert np.all((sums >= -2048) & (sums < 2048))
    return sums, outside.sum(axis=1)


# emission setup

def patch_offset(xp, yp, xs, ys, zs):
    xp, yp, xs, ys, zs = (signed(int(value), 16) for value in (xp, yp, xs, ys, zs))
    radius_squared = (xp - xs) ** 2 + (yp - ys) ** 2 + zs ** 2
    return min(math.isqrt(radius_squared) >> 4, MAX_OFFSET)


# compounding

def output_word(value, word, sub_beam, patch):
    return (value & 0xFFFF) | word << 16 | sub_beam << 27 | patch << 28


class Compounder:
    def __init__(self):
        self.banks = np.zeros((PATCHES, PERIODS, SUB_BEAMS), dtype=np.int64)

    def emission(self, sums, offsets, first, last):
        """Adds [periods, 4, 2] sums into the banks.

        Returns the output words in queue order when last is set, else [].
        """
        sums = np.asarray(sums, dtype=np.int64)
        periods = sums.shape[0]
        depth = np.arange(periods)
        words = np.zeros((periods, PATCHES, SUB_BEAMS), dtype=np.int64)
        for patch in range(PATCHES):
            address = (depth + offsets[patch]) & 0xFFF
            word = address % PERIODS
            added = np.where((address < PERIODS)[:, None], sums[:, patch], 0)
            stored = 0 if first else self.banks[patch, word]
            compounded = signed(stored + added, 16)
            self.banks[patch, word] = 0 if last else compounded
            for sub_beam in range(SUB_BEAMS):
                words[:, patch, sub_beam] = output_word(compounded[:, sub_beam], word, sub_beam, patch)
        return [int(word) for word in words.reshape(-1)] if last else []


# frames, registers and emissions

@dataclass
class PendingEmission:
    index: int
    first: bool
    last: bool
    offsets: list
    weights: list
    coefficients: np.ndarray


class Beamformer:
    def __init__(self, history_depth=HISTORY_DEPTH):
        self.history_depth = history_depth
        self.coefficients = [0] * COEF_WORDS
        self.compounder = Compounder()
        self.register_reset()
        self.core_reset()

    def register_reset(self):
        self.arm = 0
        self.last_index = EMISSION_INDICES - 1
        self.apod = [0, 0]
        self.patch_pos = [0] * PATCHES
        self.src_xy = [0] * EMISSION_INDICES
        self.src_z = [0] * EMISSION_INDICES
        self.overflow = 0
        self.trig_ignored = 0
        self.range = 0
        self.beats_ignored = 0
        self.frame_active = False

    def core_reset(self):
        self.frame_active = False
        self.frame_last = 0
        self.expected = 0
        self.pending = None
        self.offsets = [0] * PATCHES
        self.range_reads = 0

    # register port

    def write(self, address, data, strobe=0xF):
        mask = sum(0xFF << 8 * lane for lane in range(4) if strobe >> lane & 1)
        if address & 3:
            return SLVERR
        address &= 0xFFFF
        data &= 0xFFFFFFFF

        def merge(old):
            return (old & ~mask) | (data & mask)

        if address == CTRL:
            value = merge(self.arm | self.last_index << 4)
            self.arm = value & 1
            self.last_index = value >> 4 & 7
        elif address == STATUS:
            clear = data & mask
            self.overflow &= ~clear & 1
            self.trig_ignored &= ~clear >> 1 & 1
            self.range &= ~clear >> 2 & 1
        elif address == BEATS_IGNORED:
            self.beats_ignored = 0
        elif address in (APOD0, APOD1):
            half = (address - APOD0) >> 2
            self.apod[half] = merge(self.apod[half])
        elif PATCH_POS <= address < PATCH_POS + 4 * PATCHES:
            patch = (address - PATCH_POS) >> 2
            self.patch_pos[patch] = merge(self.patch_pos[patch])
        elif SRC_XY <= address < SRC_XY + 8 * EMISSION_INDICES:
            index = (address - SRC_XY) >> 3
            if address & 4:
                self.src_z[index] = merge(self.src_z[index]) & 0xFFFF
            else:
                self.src_xy[index] = merge(self.src_xy[index])
        elif OFFSET <= address < OFFSET + 4 * PATCHES:
            pass
        elif COEF <= address < COEF + 8 * COEF_WORDS:
            word = (address - COEF) >> 3
            shift = 32 * (address >> 2 & 1)
            self.coefficients[word] = (self.coefficients[word] & ~(mask << shift)) | ((data & mask) << shift)
        else:
            return SLVERR
        return OKAY

    def read(self, address):
        if address & 3:
            return 0, SLVERR
        address &= 0xFFFF
        if address == CTRL:
            return self.arm | self.last_index << 4, OKAY
        if address == STATUS:
            # setup running and core in reset are not visible at this level
            window = int(self.pending is not None)
            return self.overflow | self.trig_ignored << 1 | self.range << 2 | self.arm << 8 | window << 9, OKAY
        if address == BEATS_IGNORED:
            return self.beats_ignored, OKAY
        if address in (APOD0, APOD1):
            return self.apod[(address - APOD0) >> 2], OKAY
        if PATCH_POS <= address < PATCH_POS + 4 * PATCHES:
            return self.patch_pos[(address - PATCH_POS) >> 2], OKAY
        if SRC_XY <= address < SRC_XY + 8 * EMISSION_INDICES:
            index = (address - SRC_XY) >> 3
            return (self.src_z[index] if address & 4 else self.src_xy[index]), OKAY
        if OFFSET <= address < OFFSET + 4 * PATCHES:
            return self.offsets[(address - OFFSET) >> 2], OKAY
        if COEF <= address < COEF + 8 * COEF_WORDS:
            word = (address - COEF) >> 3
            return self.coefficients[word] >> 32 * (address >> 2 & 1) & 0xFFFFFFFF, OKAY
        return 0, SLVERR

    # trigger and emission

    def idle_beats(self, count):
        if self.arm:
            self.beats_ignored = min(self.beats_ignored + count, 0xFFFF)

    def trigger(self, index, busy=False):
        """Offers a trigger. busy stands for a setup or window that the
        caller knows to be running. Returns True when it is accepted."""
        if not self.arm:
            self.frame_active = False
            return False
        acceptable = index == 0 or (self.frame_active and index == self.expected)
        if busy or self.pending is not None or not acceptable:
            self.trig_ignored = 1
            self.frame_active = False
            return False

        if index == 0:
            self.frame_last = self.last_index
            self.frame_active = True
        last = index == self.frame_last
        self.expected = index + 1
        if last:
            self.frame_active = False

        xs = self.src_xy[index] & 0xFFFF
        ys = self.src_xy[index] >> 16
        zs = self.src_z[index]
        self.offsets = [patch_offset(pos & 0xFFFF, pos >> 16, xs, ys, zs) for pos in self.patch_pos]
        apod = self.apod[0] | self.apod[1] << 32
        weights = [[apod >> 16 * patch + 8 * sub_beam & 0xFF for sub_beam in range(SUB_BEAMS)]
                   for patch in range(PATCHES)]
        base = 128 * index
        coefficients = np.array(self.coefficients[base:base + 128], dtype=np.uint64).reshape(PATCHES, ELEMENTS, SUB_BEAMS)
        self.pending = PendingEmission(index, index == 0, last, list(self.offsets), weights, coefficients)
        return True

    def emission(self, samples):
        """Runs the accepted emission on [periods, 4, 16] samples and
        returns its output words (empty unless it is the frame's last)."""
        if self.pending is None:
            raise RuntimeError("no accepted trigger")
        run = self.pending
        samples = np.asarray(samples, dtype=np.int64)
        sums = np.zeros((samples.shape[0], PATCHES, SUB_BEAMS), dtype=np.int64)
        self.range_reads = 0
        for patch in range(PATCHES):
            sums[:, patch], outside = tile_emission(samples[:, patch], run.coefficients[patch],
                                                    run.weights[patch], self.history_depth)
            self.range_reads += int(outside.sum())
        if self.range_reads:
            self.range = 1
        self.pending = None
        return self.compounder.emission(sums, run.offsets, run.first, run.last)
