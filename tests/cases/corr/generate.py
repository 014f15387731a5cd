#!/usr/bin/env python3
"""Writes the correlation array's unit cases and their expected results.

Each case file holds the 800 window words and then the 128 template words,
one 64-bit hexadecimal word a line, in store order. expected.txt has one line
a case: name, template sum, template sum of squares, found, dx, dy, edge x,
edge y. cycles.txt gives the cycles of one job for each lane count.
Run from anywhere; the files are written beside this script.
"""

import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))

import correlation  # noqa: E402


def texture(seed, count=40):
    """A smooth random surface f(x, y) around mid-grey, as a function."""
    rng = np.random.default_rng(seed)
    centres = rng.uniform(-20, 100, size=(count, 2))
    widths = rng.uniform(3.0, 9.0, size=count)
    heights = rng.uniform(-60.0, 60.0, size=count)

    def surface(x, y):
        value = np.full(np.broadcast(x, y).shape, 128.0)
        for (cx, cy), w, h in zip(centres, widths, heights):
            value += h * np.exp(-((x - cx) ** 2 + (y - cy) ** 2) / (2 * w * w))
        return np.clip(np.rint(value), 0, 255).astype(np.int64)

    return surface


def sample(surface, size, shift_x=0.0, shift_y=0.0):
    rows, cols = np.mgrid[0:size, 0:size].astype(float)
    return surface(cols - shift_x, rows - shift_y)


def words(image):
    lines = []
    for row in image:
        for start in range(0, len(row), 8):
            value = 0
            for i, pixel in enumerate(row[start:start + 8]):
                value |= int(pixel) << (8 * i)
            lines.append(f"{value:016x}")
    return lines


def place(window, template, dx, dy):
    y = 24 + dy
    x = 24 + dx
    window[y:y + 32, x:x + 32] = template


def cases():
    out = {}

    # template moved by (+3.25, -5.75) pixels between template and window
    surface = texture(1)
    template = sample(surface, 32)
    window = sample(surface, 80, 24 + 3.25, 24 - 5.75)
    out["shift"] = (window, template)

    # flat top-left patch, which a division by var_w = 0 would pick
    surface = texture(2)
    window = sample(surface, 80)
    template = window[24 + 7:24 + 7 + 32, 24 + 5:24 + 5 + 32].copy()
    window[0:32, 0:32] = 128
    out["flat_patch"] = (window, template)

    # peak on the left edge, then on the bottom-right corner
    surface = texture(3)
    window = sample(surface, 80)
    template = sample(texture(4), 32)
    place(window, template, -24, 2)
    out["edge_x"] = (window, template)

    window = sample(surface, 80)
    place(window, template, 23, 23)
    out["edge_corner"] = (window, template)

    # every template pixel equal
    window = sample(texture(5), 80)
    template = np.full((32, 32), 200, dtype=np.int64)
    out["flat_template"] = (window, template)

    # every window pixel equal, so no offset is eligible
    window = np.full((80, 80), 128, dtype=np.int64)
    template = sample(texture(6), 32)
    out["flat_window"] = (window, template)

    # uniform noise, exact match at (-11, +17)
    rng = np.random.default_rng(7)
    window = rng.integers(0, 256, size=(80, 80))
    template = window[24 + 17:24 + 17 + 32, 24 - 11:24 - 11 + 32].copy()
    out["noise"] = (window, template)

    # columns repeat every 16 pixels, so equal scores 16 apart; the first in raster order wins
    base = sample(texture(8), 80)
    window = np.tile(base[:, 0:16], (1, 5))
    template = window[24 - 3:24 - 3 + 32, 24 + 2:24 + 2 + 32].copy()
    out["tie"] = (window, template)

    # a flat window but for one column, so the peak's left neighbour has var_w = 0
    rng = np.random.default_rng(11)
    window = np.full((80, 80), 128, dtype=np.int64)
    window[:, 24 + 6 + 31] = rng.integers(0, 256, size=80)
    template = window[24 - 4:24 - 4 + 32, 24 + 6:24 + 6 + 32].copy()
    out["flat_neighbour"] = (window, template)

    # unrelated window and template
    out["unrelated"] = (sample(texture(9), 80), sample(texture(10), 32))

    return out


def main():
    expected = []
    for name, (window, template) in cases().items():
        window = np.asarray(window, dtype=np.int64)
        template = np.asarray(template, dtype=np.int64)
        st = int(template.sum())
        st2 = int((template * template).sum())
        result = correlation.search(window, template, st, st2)
        (HERE / f"{name}.hex").write_text("\n".join(words(window) + words(template)) + "\n")
        expected.append(f"{name} {st} {st2} {result['found']} {result['dx']} {result['dy']} "
                        f"{result['edge_x']} {result['edge_y']}")
        print(expected[-1])
    (HERE / "expected.txt").write_text("\n".join(expected) + "\n")
    cycles = [f"{lanes} {correlation.job_cycles(lanes)}" for lanes in sorted(correlation.SHAPES)]
    (HERE / "cycles.txt").write_text("\n".join(cycles) + "\n")


if __name__ == "__main__":
    main()
