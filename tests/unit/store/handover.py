#!/usr/bin/env python3
"""Store bench cases with a frame_start a few cycles after an abort.

The abort reaches the end of the store's pipeline after the next frame has latched its
template commands, so what the aborted frame gives back must still reach that frame, and
only that frame. Usage: handover.py OUTDIR [CASE ...], with the output of generate.py.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "cases" / "store"))

import generate  # noqa: E402

OP_STREAM_CUT = 23

WIDTH = 96
HEIGHT = 96


class Case(generate.Case):
    def cut(self, stop, after, phase, start_beat=None, start_phase=0, gap=1):
        """A frame aborted after stop beats, then a frame_start after cycles after flt_abort.

        start_beat: a frame_start while the frame streams, whose frame the abort drops.
        """
        frame, offset = self.new_frame(WIDTH, HEIGHT)
        during = None if start_beat is None else (self.settings, start_phase)
        start = (self.settings, phase)
        if start_beat is None and after == 0:
            # latched in the cycle of flt_abort, so the abort drops it
            self.model.frame(frame, stop=stop, start_during=start)
        elif start_beat is not None and after == 1:
            # latched in the cycle in which the abort drops the frame before
            self.model.frame(frame, stop=stop, start_during=during, start_at_abort=start)
        else:
            self.model.frame(frame, stop=stop, start_during=during)
            self.model.frame_start(self.settings, phase)
        self.op(OP_STREAM_CUT, WIDTH, HEIGHT, offset, gap, stop,
                generate.NONE if start_beat is None else start_beat,
                (after << 8) | (phase << 4) | start_phase)

    def whole(self):
        """The started frame streams, ends and is scored and fitted."""
        self.stream(WIDTH, HEIGHT)
        self.frame_ends()
        slot = self.model.frame_ends[-1]["slot"]
        self.jobs()
        self.fit(slot)

    def no_pending(self):
        if self.model.pending:
            raise SystemExit(f"model leaves {self.model.pending:02x} pending")


def case_handover():
    """Template 2 cut short in its rows, then the next frame_start 0 to 4 cycles after the
    abort. From 1 cycle on that frame captures the template and scores window 2 against it,
    and the frame after it does not capture the template again. At 0 cycles the abort drops
    the new frame, and the frame after it captures the template."""
    case = Case(11)
    case.template(2, 40, 30)
    for after in range(5):
        case.window(2, 8, 8, enable=0)
        case.command(0x04)
        case.start(phase=1)
        case.window(2, 8, 8, enable=1)
        seen = len(case.model.frame_ends)
        case.cut(stop=45 * (WIDTH // 4) + 5, after=after, phase=2)
        case.frame_ends()
        case.fit(case.model.frame_ends[seen]["slot"])
        if after == 0:
            case.start(phase=3)
        case.whole()
        case.check(windows=(2,), templates=(2,))
        case.no_pending()
        case.start(phase=4)
        case.whole()
        case.sums(templates=(2,))
    return case


def case_handover_drop():
    """A frame latched during a frame that is untracked is dropped by the abort, and the next
    frame_start comes in that cycle. The new frame takes the other slot and the dropped
    frame's command for template 3, and the frame after it does not capture the template."""
    case = Case(12)
    case.template(3, 20, 50)

    # frame P holds window 1 unscored after its fit, so frame A is untracked
    case.window(1, 4, 4, enable=1)
    case.start(phase=5)
    case.stream(WIDTH, HEIGHT)
    case.frame_ends()
    case.fit(case.model.frame_ends[-1]["slot"])

    case.start(phase=6)
    case.window(1, 4, 4, enable=0)
    case.window(3, 8, 2, enable=1)
    case.command(0x08)
    case.cut(stop=60 * (WIDTH // 4), after=1, phase=8, start_beat=30 * (WIDTH // 4), start_phase=7)
    case.frame_ends()
    if case.model.latched is None or case.model.latched.slot != 1 or case.model.latched.request != 0x08:
        raise SystemExit("handover_drop: the new frame must hold slot 1 and template 3")
    case.whole()
    case.check(windows=(3,), templates=(3,))
    case.no_pending()
    case.start(phase=9)
    case.whole()
    case.sums(templates=(3,))
    return case


CASES = {
    "handover": case_handover,
    "handover_drop": case_handover_drop,
}


def main():
    out = Path(sys.argv[1])
    for name in sys.argv[2:] or list(CASES):
        CASES[name]().write(out / name)
        print(name)


if __name__ == "__main__":
    main()
