"""Bit-exact model of the pre-filter: one frame of 16-bit pixels in, 8-bit offset binary out."""

import numpy as np

TAPS = (140, 36, -63, -33, -10)
VERTICAL_SHIFT = 8
HORIZONTAL_SHIFT = 12
OFFSET = 128


def round_shift(values, shift):
    # half up, then an arithmetic shift
    return (values + (1 << (shift - 1))) >> shift


def tap_sum(values, axis):
    # replicate padding at both ends
    padding = [(0, 0), (0, 0)]
    padding[axis] = (4, 4)
    padded = np.pad(values, padding, mode="edge")
    length = values.shape[axis]
    total = np.zeros(values.shape, dtype=np.int64)
    for k in range(-4, 5):
        window = padded.take(range(4 + k, 4 + k + length), axis=axis)
        total += TAPS[abs(k)] * window
    return total


def prefilter_frame(frame):
    """frame: rows of unsigned 16-bit pixels. Returns rows of 8-bit pixels."""
    pixels = np.array(frame, dtype=np.int64)
    vertical = round_shift(tap_sum(pixels, 0), VERTICAL_SHIFT)
    horizontal = round_shift(tap_sum(vertical, 1), HORIZONTAL_SHIFT) + OFFSET
    return np.clip(horizontal, 0, 255).tolist()
