"""Bit-exact model of the pre-filter: one frame of 16-bit pixels in, 8-bit offset binary out."""

TAPS = (140, 36, -63, -33, -10)
VERTICAL_SHIFT = 8
HORIZONTAL_SHIFT = 12
OFFSET = 128


def tap_sum(values, centre, last):
    # replicate padding at both ends
    total = 0
    for k in range(-4, 5):
        index = min(max(centre + k, 0), last)
        total += TAPS[abs(k)] * values[index]
    return total


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def vertical(frame):
    height = len(frame)
    columns = [list(column) for column in zip(*frame)]
    filtered = [[round_shift(tap_sum(column, row, height - 1), VERTICAL_SHIFT) for column in columns] for row in range(height)]
    return filtered


def horizontal(line):
    last = len(line) - 1
    out = []
    for col in range(len(line)):
        value = round_shift(tap_sum(line, col, last), HORIZONTAL_SHIFT) + OFFSET
        out.append(min(max(value, 0), 255))
    return out


def prefilter_frame(frame):
    """frame: list of rows of unsigned 16-bit pixels. Returns rows of 8-bit pixels."""
    return [horizontal(line) for line in vertical(frame)]
