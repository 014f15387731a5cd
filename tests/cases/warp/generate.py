#!/usr/bin/env python3
"""Writes the warp engine's unit cases, with expected beats from the model.

Run from the repository root: python3 tests/cases/warp/generate.py
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.warp import Frame, encode_entry  # noqa: E402

ONE = 1 << 14
HERE = os.path.dirname(os.path.abspath(__file__))


def fixed(value):
    return int(round(value * ONE))


def affine(a, b, c, d, e, f, valid=1):
    return encode_entry(valid, fixed(a), fixed(b), fixed(c), fixed(d), fixed(e), fixed(f))


def rotation(degrees, c, f, scale=1.0):
    t = math.radians(degrees)
    return affine(scale * math.cos(t), -scale * math.sin(t), c, scale * math.sin(t), scale * math.cos(t), f)


class Case:
    def __init__(self, name, comment):
        self.name = name
        self.lines = ["# " + comment, "# written by tests/cases/warp/generate.py from model/warp.py"]
        self.frame = None
        self.events = {"range": 0, "region": 0, "read_error": 0}
        self.errors = []
        self.tiles = 0

    def set(self, line):
        self.lines.append(line)

    def error(self, low, high):
        self.errors.append((low, high))
        self.lines.append("error %x %x" % (low, high))

    def new_frame(self, entry, width=1024, height=1024, base=0x100000, phase_stride=0x100000,
                  row_stride=1024, phase=0, hold=0):
        self.frame = Frame(entry, width, height, base, phase_stride, row_stride, phase,
                           error_ranges=self.errors)
        self.lines.append("frame %d %d %x %x %x %d %x %d" % (width, height, base, phase_stride,
                                                           row_stride, phase, entry, hold))
        self.first = 1

    def tile(self, x, y, mode="b", wait=0, latency=0):
        beats, events = self.frame.tile(x, y)
        for event in events:
            self.events[event] += 1
        bits = sum(1 << i for i, name in enumerate(("range", "region", "read_error")) if name in events)
        self.lines.append("tile %d %d %d %s %d %d %d" % (x, y, self.first, mode, wait, latency, bits))
        self.lines.append(" ".join("%08x" % beat for beat in beats))
        self.first = 0
        self.tiles += 1

    def write(self):
        self.lines.append("events %d %d %d" % (self.events["range"], self.events["region"],
                                               self.events["read_error"]))
        with open(os.path.join(HERE, self.name + ".case"), "w") as out:
            out.write("\n".join(self.lines) + "\n")


def stress(seed):
    rng = random.Random(seed)
    c = Case("stress_%d" % seed, "random frames, strides, errors, tile orders and stalls")
    c.set("tready %d" % rng.choice((100, 90, 60, 30)))
    c.set("seed %d" % seed)
    for _ in range(rng.randrange(1, 6)):
        a = rng.choice((1.0, 1.1, 1.3, 1.5, -1.2, 0.7))
        c.new_frame(affine(a * rng.uniform(0.9, 1.05), rng.uniform(-0.3, 0.3), rng.uniform(-60, 900),
                           rng.uniform(-0.3, 0.3), rng.uniform(0.7, 1.3), rng.uniform(-60, 900)),
                    width=rng.choice((1024, 512, 1000, 256, 64)), height=rng.choice((1024, 480, 256, 64)),
                    base=rng.randrange(0, 1 << 20) * 16, row_stride=rng.choice((1024, 1040, 2048, 1008)),
                    phase=rng.randrange(16), hold=rng.choice((0, 0, 50)))
        if rng.random() < 0.2:
            c.error(0x100000 + rng.randrange(0, 1 << 20), 0x100000 + rng.randrange(1 << 20, 1 << 21))
            c.frame.error_ranges = tuple(c.errors)
        x, y = rng.randrange(8), rng.randrange(8)
        for _ in range(rng.randrange(1, 8)):
            if rng.random() < 0.6:
                x += 1
                if x >= 8:
                    x, y = 0, (y + 1) % 32
            else:
                x, y = rng.randrange(32), rng.randrange(32)
            if rng.random() < 0.2:
                c.tile(x, y, "w", rng.randrange(400))
            else:
                c.tile(x, y)
    return c


def main():
    cases = []

    c = Case("identity_row", "identity over a full row of tiles, display never stalling, sustained rate")
    c.new_frame(affine(1, 0, 0, 0, 1, 0))
    for x in range(32):
        c.tile(x, 3)
    c.set("rate 1 31")
    cases.append(c)

    for name, degrees in (("rotate_plus2", 2), ("rotate_minus2", -2), ("rotate_5", 5)):
        c = Case(name, "rotation by %d degrees with a fractional translation" % degrees)
        c.new_frame(rotation(degrees, 37.3, 21.6))
        for x in range(4, 12):
            c.tile(x, 6)
        c.set("rate 1 7")
        cases.append(c)

    c = Case("shear", "horizontal and vertical shear")
    c.new_frame(affine(1.0, 0.25, -3.7, 0.2, 1.0, 5.45))
    for x in range(8, 14):
        c.tile(x, 2)
    cases.append(c)

    c = Case("scale_1p1", "a = 1.1 and a = -1.1 with the first source coordinate at every quarter pixel of a quad")
    for k in range(16):
        c.new_frame(affine(1.1, 0, 100 + 0.25 * k, 0, 1, 50.5 + 0.0625 * k), phase=k % 16)
        c.tile(3, 4)
        c.tile(4, 4)
    for k in range(4):
        c.new_frame(affine(-1.1, 0.02, 900 + 0.75 * k, 0.05, 0.98, 20.3), phase=k)
        c.tile(5, 3)
        c.tile(6, 3)
    cases.append(c)

    c = Case("scale_wide", "a = 1.25, -1.25, 1.5 and 1.6 at every quarter pixel, tiles beyond a buffer give region events")
    phase = 0
    for a in (1.25, -1.25, 1.5, 1.6):
        for k in range(8):
            c.new_frame(affine(a, 0, 300 + 0.5 * k + 0.125, 0.01 * k, 1, 40.25), phase=phase % 16)
            phase += 1
            c.tile(2, 3)
            c.tile(3, 3)
    cases.append(c)

    c = Case("rotate_10", "rotation by 10 degrees, the largest region that keeps the sustained rate")
    c.new_frame(rotation(10, 150.4, 60.7))
    for x in range(4, 12):
        c.tile(x, 6)
    c.set("rate 1 7")
    cases.append(c)

    c = Case("range", "transforms outside the covered range give zero tiles and range events")
    c.new_frame(affine(1.7, 0, 0, 0, 1, 0))
    c.tile(1, 1)
    c.tile(2, 1)
    c.new_frame(affine(1, 0, 0, 0.34, 1, 0), phase=3)
    c.tile(1, 1)
    c.new_frame(affine(1.6, 0.1, 10, 0.3, 1, 10), phase=4)
    c.tile(2, 2)
    c.new_frame(affine(1.3, 0.75, 0, 0, 1, 0), phase=5)
    c.tile(2, 2)
    c.tile(3, 2)
    c.new_frame(affine(1, 0, 0, 0, 1, 0, valid=0), phase=6)
    c.tile(0, 0)
    c.new_frame(affine(1, 0, 0.5, 0, 1, 0.5), phase=7)
    c.tile(0, 0)
    cases.append(c)

    c = Case("read_error", "an error response zeroes its tile and raises the event")
    c.error(0x100000 + 70 * 1024 + 64, 0x100000 + 70 * 1024 + 80)
    c.new_frame(affine(1, 0, 0, 0, 1, 0))
    for x in range(0, 5):
        c.tile(x, 2)
    cases.append(c)

    c = Case("buffered_latency", "a buffered tile requested with the engine idle, first beat within 10 cycles")
    c.new_frame(rotation(3, 11.25, 7.5))
    c.tile(7, 7)
    c.tile(8, 7, "w", 600, 1)
    c.tile(9, 7, "w", 600, 1)
    c.tile(10, 7, "b", 0, 1)
    cases.append(c)

    c = Case("miss", "tiles out of raster order miss and are fetched on request")
    c.new_frame(affine(0.98, 0.05, 3.3, -0.05, 0.98, 2.2))
    c.tile(5, 5)
    c.tile(20, 1)
    c.tile(21, 1)
    c.tile(2, 30)
    c.tile(21, 1, "w", 10)
    c.tile(0, 0)
    c.tile(31, 31)
    c.tile(0, 0)
    cases.append(c)

    c = Case("stalls", "display stalls at random under a rotation")
    c.set("tready 55")
    c.set("seed 7")
    c.new_frame(rotation(-4, 400.6, 300.2))
    for x in range(28, 32):
        c.tile(x, 9)
    for x in range(0, 3):
        c.tile(x, 10)
    cases.append(c)

    c = Case("first_during_prefetch", "a first tile while prefetches are in flight, on a tile held from the last frame")
    c.new_frame(affine(1, 0, 0, 0, 1, 0))
    c.tile(0, 0)
    c.tile(1, 0)
    c.new_frame(affine(1, 0, 4.5, 0, 1, 3.25), phase=2)
    c.tile(1, 0)
    c.tile(2, 0)
    c.new_frame(rotation(2, 5, 5), phase=9, hold=300)
    c.tile(2, 0)
    c.tile(3, 0)
    c.new_frame(affine(1, 0, 0, 0, 1, 0), phase=1)
    c.tile(4, 0, "w", 200)
    cases.append(c)

    c = Case("edges", "roadmap borders, a width ending mid-beat, 4 KB crossings and a phase offset")
    c.new_frame(affine(1, 0, -9.5, 0, 1, -6.75), width=1000, height=1000, base=0xFE0,
                phase_stride=0x101000, row_stride=1040, phase=5)
    c.tile(0, 0)
    c.tile(1, 0)
    c.tile(31, 0)
    c.tile(31, 31)
    c.tile(0, 31)
    c.new_frame(affine(1, 0, 985.5, 0, 1, 990.25), width=1000, height=1000, base=0x3F0,
                phase_stride=0x1000, row_stride=1008, phase=1)
    c.tile(0, 0)
    c.tile(1, 0)
    c.new_frame(affine(1, 0, 0, 0, 1, 0), width=72, height=64, base=0x2000, phase_stride=0,
                row_stride=128, phase=0)
    c.tile(0, 0)
    c.tile(1, 0)
    c.tile(2, 0)
    c.tile(0, 1)
    c.tile(1, 1)
    c.tile(0, 0)
    cases.append(c)

    c = Case("reset", "a core reset in the middle of a tile, then a new frame")
    c.new_frame(affine(1, 0, 0, 0, 1, 0))
    c.tile(0, 4)
    c.tile(1, 4)
    c.tile(2, 4)
    c.new_frame(rotation(1, 2, 2), phase=3)
    c.tile(6, 6)
    c.tile(7, 6)
    c.set("reset 1 100 6")
    cases.append(c)

    c = Case("random", "random transforms, tile orders, waits and display stalls over several frames")
    rng = random.Random(5)
    c.set("tready 80")
    c.set("seed 11")
    for frame in range(8):
        degrees = rng.uniform(-15, 15)
        scale = rng.uniform(0.8, 1.3)
        c.new_frame(rotation(degrees, rng.uniform(-40, 300), rng.uniform(-40, 300), scale),
                    width=rng.choice((1024, 512, 1000, 256)), height=rng.choice((1024, 480, 256)),
                    phase=rng.randrange(16), hold=rng.choice((0, 0, 50)))
        x, y = rng.randrange(8), rng.randrange(8)
        for _ in range(6):
            if rng.random() < 0.7:
                x += 1
                if x == 8:
                    x, y = 0, y + 1
            else:
                x, y = rng.randrange(10), rng.randrange(10)
            if rng.random() < 0.2:
                c.tile(x, y, "w", rng.randrange(400))
            else:
                c.tile(x, y)
    cases.append(c)

    # seeds 9 and 122 found the settings latch and a negative buffer origin
    for seed in (9, 122, 131, 140):
        cases.append(stress(seed))

    for case in cases:
        case.write()
    print("wrote %d cases" % len(cases))


if __name__ == "__main__":
    main()
