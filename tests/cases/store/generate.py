#!/usr/bin/env python3
"""Writes the search store bench's stimulus and expected results for each case.

Usage: generate.py OUTDIR [CASE ...]
Each case gets OUTDIR/CASE/ops.hex, pixels.hex, expect_addr.hex and expect_data.hex.
"""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.search_store import (  # noqa: E402
    SearchStore, Settings, WINDOWS, WINDOW_WORDS, TEMPLATE_WORDS)

NONE = 0xFFFFFFFF

OP_END = 0
OP_WAIT = 1
OP_WINDOW = 2
OP_TEMPLATE = 3
OP_COMMAND = 4
OP_START = 5
OP_STREAM = 6
OP_JOB = 7
OP_FE = 8
OP_FIT = 9
OP_CHECK = 10
OP_SUMS = 11
OP_UNTRACKED = 12
OP_NOJOB = 13
OP_CHECK_BACKGROUND = 14
OP_JOIN = 15
OP_CONTEXT = 16
OP_STREAM_RESET = 17
OP_READ_STALLED = 18
OP_JOB_BACKGROUND = 19
OP_PHASE = 20
OP_OFFER_WAITED = 21
OP_OFFER_HELD_WRITE = 22


class Case:
    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.model = SearchStore()
        self.settings = Settings()
        self.ops = []
        self.pixels = []
        self.expect_addr = []
        self.expect_data = []
        self.fe_seen = 0
        self.untracked = 0

    def op(self, *fields):
        fields = list(fields) + [0] * (8 - len(fields))
        self.ops.append([f & 0xFFFFFFFF for f in fields])

    # settings

    def window(self, k, x, y, enable=1, diaphragm=0, weight=0x40):
        self.settings.window_x[k] = x
        self.settings.window_y[k] = y
        self.settings.window_enable[k] = enable
        self.settings.window_diaphragm[k] = diaphragm
        self.settings.window_weight[k] = weight
        self.op(OP_WINDOW, k, x, y, enable, diaphragm, weight)

    def template(self, k, x, y):
        self.settings.template_x[k] = x
        self.settings.template_y[k] = y
        self.op(OP_TEMPLATE, k, x, y)

    def command(self, mask):
        self.model.capture_command(mask)
        self.op(OP_COMMAND, mask)

    def start(self, phase):
        self.model.frame_start(self.settings, phase)
        self.op(OP_START, phase)

    def phase(self, value):
        """A new value on frame_phase without frame_start, which no frame takes."""
        self.op(OP_PHASE, value)

    # frames

    def new_frame(self, width, height):
        frame = self.random.integers(0, 256, size=(height, width), dtype=np.uint8)
        offset = len(self.pixels)
        for row in range(height):
            for beat in range(width // 4):
                value = 0
                for i in range(4):
                    value |= int(frame[row, 4 * beat + i]) << (8 * i)
                self.pixels.append(value)
        return frame, offset

    def stream(self, width, height, gap=1, stop=None, start_beat=None, start_phase=0):
        frame, offset = self.new_frame(width, height)
        during = None
        if start_beat is not None:
            during = (self.settings, start_phase)
        self.model.frame(frame, stop=stop, start_during=during)
        self.op(OP_STREAM, width, height, offset, gap,
                NONE if stop is None else stop,
                NONE if start_beat is None else start_beat, start_phase)
        return frame

    def reset_during(self, width, height, stop, gap=1):
        """A frame cut by a core reset after stop beats."""
        _, offset = self.new_frame(width, height)
        self.model.reset()
        self.fe_seen = len(self.model.frame_ends)
        self.op(OP_STREAM_RESET, width, height, offset, gap, stop)

    def abort(self):
        self.model.abort()
        self.op(OP_STREAM, 64, 64, 0, 0, 0, NONE, 0)

    # expected outcomes

    def frame_ends(self):
        for end in self.model.frame_ends[self.fe_seen:]:
            self.op(OP_FE, end["slot"], end["tracked"], end["complete"], end["phase"])
            if not end["tracked"]:
                self.untracked += 1
        self.fe_seen = len(self.model.frame_ends)
        self.op(OP_UNTRACKED, self.untracked)

    def jobs(self, count=None, delay=20):
        count = len(self.model.jobs) if count is None else count
        for _ in range(count):
            window, slot = self.model.jobs[0]
            total = self.model.tpl_sum[window]
            square = self.model.tpl_sumsq[window]
            self.model.result(window)
            known = int(total is not None)
            self.op(OP_JOB, window, slot, delay, total or 0, square or 0, known)

    def no_job(self):
        self.op(OP_NOJOB, 200)

    def offer_waited(self, window):
        """An offer of the window waited at least one cycle to be taken since the last such check."""
        self.op(OP_OFFER_WAITED, window)

    def fit(self, slot):
        self.model.fit_done(slot)
        self.op(OP_FIT, slot)

    def contents(self, windows=range(WINDOWS), templates=range(WINDOWS)):
        start = len(self.expect_addr)
        for k in windows:
            for n, value in enumerate(self.model.window_words(k)):
                if value is not None:
                    self.expect_addr.append((k << 12) | n)
                    self.expect_data.append(value)
        for k in templates:
            for n, value in enumerate(self.model.template_words(k)):
                if value is not None:
                    self.expect_addr.append((1 << 16) | (k << 12) | n)
                    self.expect_data.append(value)
        return start, len(self.expect_addr) - start

    def check(self, windows=range(WINDOWS), templates=range(WINDOWS)):
        start, count = self.contents(windows, templates)
        self.op(OP_CHECK, start, count)
        self.sums(templates)

    def check_background(self, windows, templates=(), delay=0):
        start, count = self.contents(windows, templates)
        self.op(OP_CHECK_BACKGROUND, start, count, delay)

    def join(self):
        self.op(OP_JOIN)

    def sums(self, templates=range(WINDOWS)):
        for k in templates:
            if self.model.tpl_sum[k] is not None:
                self.op(OP_SUMS, k, self.model.tpl_sum[k], self.model.tpl_sumsq[k])

    def context(self):
        slot = self.model.frame_ends[-1]["slot"]
        ctx = self.model.context[slot]
        for k in range(WINDOWS):
            self.op(OP_CONTEXT, slot, k, ctx.window_x[k], ctx.window_y[k],
                    ctx.template_x[k], ctx.template_y[k],
                    ctx.window_weight[k] << 1 | ctx.window_diaphragm[k])

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        self.op(OP_END)
        with open(folder / "ops.hex", "w") as f:
            for op in self.ops:
                for field in op:
                    f.write(f"{field:08x}\n")
        with open(folder / "pixels.hex", "w") as f:
            for value in self.pixels or [0]:
                f.write(f"{value:08x}\n")
        with open(folder / "expect_addr.hex", "w") as f:
            for value in self.expect_addr or [0]:
                f.write(f"{value:08x}\n")
        with open(folder / "expect_data.hex", "w") as f:
            for value in self.expect_data or [0]:
                f.write(f"{value:016x}\n")


def spread_windows(case, width, height):
    """Windows at every column alignment, some past the right and bottom edges."""
    places = [(0, 0), (5, 3), (42, 17), (width - 80, height - 80),
              (1000, 7), (13, 1000), (1023, 1023), (31, 22)]
    for k, (x, y) in enumerate(places):
        case.window(k, x, y, enable=1, diaphragm=k & 1, weight=16 * k + 3)
    tplaces = [(0, 0), (1, 9), (2, 30), (3, 60), (width - 32, height - 32),
               (900, 2), (7, 900), (1023, 1023)]
    for k, (x, y) in enumerate(tplaces):
        case.template(k, x, y)


def case_capture():
    """Capture of all windows and templates, clamping, then a smaller frame with one window off."""
    case = Case(1)
    spread_windows(case, 160, 120)
    case.command(0xFF)
    case.start(phase=5)
    case.stream(160, 120, gap=1)
    case.frame_ends()
    case.check()
    case.context()
    case.jobs()
    case.fit(0)
    case.no_job()

    # height and width change, window 6 off, no template capture
    case.window(6, 200, 10, enable=0)
    case.start(phase=6)
    case.stream(120, 96, gap=2)
    case.frame_ends()
    case.context()
    case.check()
    case.jobs()
    case.fit(1)
    return case


def case_abort():
    """An abort leaves windows and a template incomplete; the template is taken again next frame."""
    case = Case(2)
    width, height = 128, 128
    for k in range(WINDOWS):
        case.window(k, 6 * k + (k & 3), 6 * k, enable=1)
        case.template(k, 11 * k + 1, 12 * k)
    case.command(0xFF)
    case.start(phase=1)
    # rows 0..89 and part of row 90 delivered
    case.stream(width, height, gap=1, stop=90 * 32 + 7)
    case.frame_ends()
    case.jobs()
    case.fit(0)
    case.check()

    # templates that did not finish are captured by the next frame
    case.start(phase=2)
    case.stream(width, height, gap=1)
    case.frame_ends()
    case.jobs()
    case.fit(1)
    case.check()

    # abort before the first filtered row
    case.start(phase=3)
    case.abort()
    case.frame_ends()
    case.no_job()
    return case


def case_untracked():
    """Unscored windows and a full set of slots make frames untracked; template capture is deferred."""
    case = Case(3)
    width, height = 96, 96
    for k in range(WINDOWS):
        case.window(k, 2 * k, 16 - 2 * k, enable=1)
        case.template(k, 8 * k, 4 * k)
    case.command(0x0F)
    case.start(phase=7)
    case.stream(width, height, gap=1)
    case.frame_ends()

    # windows not scored yet: untracked, nothing captured
    case.command(0xF0)
    case.start(phase=8)
    case.stream(width, height, gap=1)
    case.frame_ends()
    case.check()

    # scored but not fitted: slot 0 stays taken, slot 1 is free
    case.jobs()
    case.no_job()
    for k in range(4, WINDOWS):
        case.window(k, 3 * k, 5, enable=0)
    case.start(phase=9)
    case.stream(width, height, gap=1)
    case.frame_ends()
    case.check()

    # both slots taken: untracked
    case.start(phase=10)
    case.stream(width, height, gap=1)
    case.frame_ends()
    case.jobs()
    case.fit(0)
    case.fit(1)

    # window 0 alone, left unscored
    for k in range(WINDOWS):
        case.window(k, 3 * k, 2 * k, enable=int(k == 0))
    case.start(phase=11)
    case.stream(width, height, gap=1)
    case.frame_ends()

    # template 0 waits for window 0; template 5 has no window in use and is taken
    case.command(0x21)
    case.window(0, 3, 3, enable=0)
    case.window(1, 4, 4, enable=1)
    case.start(phase=12)
    case.stream(width, height, gap=1)
    case.frame_ends()
    case.sums()
    case.jobs()
    case.fit(0)
    case.fit(1)

    # the deferred template is taken now, below its window, so window 1 is scored first
    case.template(0, 5, 60)
    case.window(0, 9, 1, enable=1)
    case.window(1, 4, 4, enable=1)
    case.start(phase=13)
    case.stream(width, height, gap=1)
    case.frame_ends()
    case.jobs()
    case.fit(0)
    case.check()
    return case


def case_overlap():
    """Back-to-back frames at one beat a cycle, the next start inside the previous frame,
    a frame without start of frame, and reads while capture writes the same macros."""
    case = Case(4)
    width, height = 160, 100
    for k in range(WINDOWS):
        case.window(k, 9 * k + 1, 2 * k + 1, enable=1)
        case.template(k, 10 * k + 3, 8 * k)
    case.command(0xFF)
    case.start(phase=0)
    case.stream(width, height, gap=0)
    case.frame_ends()
    case.jobs()
    case.fit(0)
    case.check()

    # windows 4..7 are read while windows 0..3 are captured; window 4's first words share
    # macro 12 with the last rows of window 3, which are written from frame row 83 on
    case.check_background(windows=range(4, WINDOWS), templates=(), delay=83 * (width // 4) + 30)
    for k in range(WINDOWS):
        case.window(k, 9 * k + 2, 2 * k + 10, enable=int(k < 4))
    case.start(phase=4)
    case.stream(width, height, gap=0, start_beat=(height - 3) * (width // 4), start_phase=14)
    case.join()
    case.op(OP_READ_STALLED)
    # the next frame was started during this one: its rows follow at once
    case.stream(width, height, gap=0)
    case.frame_ends()
    case.jobs()
    case.fit(1)
    case.fit(0)
    case.check()

    # a frame with the engine off has no start of frame and is ignored
    case.stream(width, height, gap=0)
    case.frame_ends()
    case.no_job()
    case.check()
    return case


def case_edges():
    """Every column alignment against the right edge, windows ending on the last row, and a
    frame too narrow for windows."""
    case = Case(5)
    width, height = 88, 84
    for k in range(WINDOWS):
        case.window(k, (1000, 5, 6, 7)[k & 3], 1000 if k < 4 else k, enable=1)
        case.template(k, 56 - (k & 3), 52 + (k >> 2))
    case.command(0xFF)
    case.start(phase=3)
    case.stream(width, height, gap=1)
    case.frame_ends()
    case.jobs()
    case.fit(0)
    case.check()

    for k in range(WINDOWS):
        case.window(k, k, 3 * k, enable=1)
        case.template(k, 30 + k, 3 + k)
    case.window(7, 1015, 1020, enable=1)
    case.command(0xAA)
    case.start(phase=4)
    case.stream(64, 72, gap=1)
    case.frame_ends()
    case.context()
    case.no_job()
    case.fit(1)
    case.check()
    return case


def case_reset():
    """A core reset in mid-frame with windows held and both slots taken; the next frame
    is tracked and captures everything again."""
    case = Case(6)
    width, height = 104, 96
    for k in range(WINDOWS):
        case.window(k, 3 * k + 1, 2 * k, enable=1)
        case.template(k, 9 * k, 7 * k)
    case.command(0xFF)
    case.start(phase=1)
    case.stream(width, height, gap=1)
    case.frame_ends()
    case.start(phase=2)
    case.reset_during(width, height, stop=40 * (width // 4) + 5)
    case.no_job()
    case.command(0xFF)
    case.start(phase=3)
    case.stream(width, height, gap=1)
    case.frame_ends()
    case.context()
    case.jobs()
    case.fit(0)
    case.check()
    return case


def case_early():
    """A window scored while its frame is still streaming is reported complete at the frame end."""
    case = Case(7)
    width, height = 96, 160
    case.window(0, 0, 0, enable=1, weight=0x20)
    case.window(1, 8, 80, enable=1, weight=0x30)
    case.template(0, 20, 4)
    case.template(1, 40, 100)
    case.command(0x03)
    case.start(phase=6)

    # window 0 ends on row 79 and is answered 200 cycles after its job, near row 85
    # of 160, while the stream goes on; window 1 ends on the last row
    index = len(case.ops)
    case.stream(width, height, gap=1)
    window, slot = case.model.jobs[0]
    total = case.model.tpl_sum[window]
    square = case.model.tpl_sumsq[window]
    case.model.result(window)
    case.op(OP_JOB_BACKGROUND, window, slot, 200, total, square, 1)
    case.ops.insert(index, case.ops.pop())
    case.join()
    case.frame_ends()
    case.jobs()
    case.fit(slot)
    case.check()
    return case


def case_order():
    """Window 5 completes before window 0 and both wait, then a tie of windows 2 and 5
    ahead of window 0, then an offer that waits through held writes; every offer must stay
    until it is taken."""
    case = Case(8)
    width, height = 96, 96
    case.window(0, 4, 16, enable=1)
    case.window(5, 8, 0, enable=1)
    case.template(0, 40, 0)
    case.template(5, 60, 0)
    case.command(0x21)
    case.start(phase=2)
    case.stream(width, height, gap=1)
    case.offer_waited(5)
    case.frame_ends()
    case.wait(100)
    case.offer_waited(5)
    case.jobs()
    case.fit(0)
    case.check(windows=(0, 5), templates=(0, 5))

    # windows 2 and 5 end with the same beat, window 0 on the last row
    case.window(2, 8, 0, enable=1)
    case.template(2, 20, 40)
    case.command(0x04)
    case.start(phase=3)
    case.stream(width, height, gap=1)
    case.frame_ends()
    case.wait(100)
    case.offer_waited(2)
    case.jobs(count=1)
    case.wait(100)
    case.offer_waited(5)
    case.jobs()
    case.fit(0)
    case.check(windows=(0, 2, 5), templates=(0, 2, 5))

    # window 0 is offered while windows 3 and 4 complete words of macro 12 with the same
    # beats in frame rows 87 to 89, so held writes take the offer away and it must return
    for k in (2, 5):
        case.window(k, 8, 0, enable=0)
    case.window(0, 8, 0, enable=1)
    case.window(3, 8, 10, enable=1)
    case.window(4, 8, 80, enable=1)
    case.start(phase=4)
    case.stream(width, 160, gap=1)
    case.op(OP_OFFER_HELD_WRITE)
    case.frame_ends()
    case.jobs()
    case.fit(0)
    case.check(windows=(0, 3, 4), templates=())
    return case


def case_phase():
    """frame_phase changes after frame_start and before the first filtered row; the frame
    end reports the phase at frame_start, for a tracked frame and for one aborted before its
    first row."""
    case = Case(9)
    width, height = 96, 96
    case.window(0, 0, 0, enable=1)
    case.template(0, 8, 8)
    case.command(0x01)
    case.start(phase=5)
    case.phase(9)
    case.stream(width, height, gap=1)
    case.frame_ends()
    case.jobs()
    case.fit(0)

    case.start(phase=6)
    case.phase(11)
    case.abort()
    case.frame_ends()
    case.no_job()

    case.phase(0)
    case.start(phase=15)
    case.phase(1)
    case.wait(50)
    case.phase(2)
    case.stream(width, height, gap=1)
    case.frame_ends()
    case.jobs()
    case.fit(0)
    case.check()
    return case


CASES = {
    "capture": case_capture,
    "abort": case_abort,
    "untracked": case_untracked,
    "overlap": case_overlap,
    "edges": case_edges,
    "reset": case_reset,
    "early": case_early,
    "order": case_order,
    "phase": case_phase,
}


def main():
    out = Path(sys.argv[1])
    names = sys.argv[2:] or list(CASES)
    for name in names:
        CASES[name]().write(out / name)
        print(name)


if __name__ == "__main__":
    main()
