"""Search store: window and template capture, context slots and tracking."""

from collections import deque

import numpy as np

WINDOWS = 8
WINDOW_SIZE = 80
TEMPLATE_SIZE = 32
WINDOW_WORDS = 800
TEMPLATE_WORDS = 128
WINDOW_MACROS = 25
TEMPLATE_MACROS = 4
MACRO_WORDS = 256

FREE = 0
OPEN = 1
ENDED = 2


def window_location(window, word):
    """Macro and address of word n of window k."""
    location = window * WINDOW_WORDS + word
    return location // MACRO_WORDS, location % MACRO_WORDS


def template_location(template, word):
    """Macro and address of word n of template k."""
    return template // 2, (template % 2) * TEMPLATE_WORDS + word


def clamp(x, y, width, height, size):
    """Clamped top-left corner, or None when the frame is smaller than the block."""
    if width < size or height < size:
        return None
    return min(x, width - size), min(y, height - size)


def pack_words(block):
    """Rows of 8-bit pixels to 64-bit words, pixel col%8 in byte col%8."""
    rows, cols = block.shape
    words = []
    for r in range(rows):
        for w in range(cols // 8):
            value = 0
            for b in range(8):
                value |= int(block[r, 8 * w + b]) << (8 * b)
            words.append(value)
    return words


def word_beat(x, word, width):
    """Beat of a row at which the last pixel of a word of a block at column x arrives."""
    return (x + 8 * word + 7) // 4


def stream_position(row, beat, width):
    return row * (width // 4) + beat


def template_sums(block):
    values = block.astype(np.int64)
    return int(values.sum()), int((values * values).sum())


class Settings:
    """Per-frame settings as latched at start of frame."""

    def __init__(self):
        self.window_x = [0] * WINDOWS
        self.window_y = [0] * WINDOWS
        self.window_enable = [0] * WINDOWS
        self.window_diaphragm = [0] * WINDOWS
        self.window_weight = [0] * WINDOWS
        self.template_x = [0] * WINDOWS
        self.template_y = [0] * WINDOWS

    def copy(self):
        other = Settings()
        for name in vars(self):
            setattr(other, name, list(getattr(self, name)))
        return other


class Frame:
    def __init__(self, phase, slot):
        self.phase = phase
        self.slot = slot
        self.request = 0
        self.tracked = False
        self.window_capture = 0
        self.template_capture = 0


class SearchStore:
    """Event-level model of the store, bit-exact in memory contents, sums and frame outcomes."""

    def __init__(self):
        self.window_memory = [[None] * MACRO_WORDS for _ in range(WINDOW_MACROS)]
        self.template_memory = [[None] * MACRO_WORDS for _ in range(TEMPLATE_MACROS)]
        self.tpl_sum = [0] * WINDOWS
        self.tpl_sumsq = [0] * WINDOWS
        self.slot_state = [FREE, FREE]
        self.context = [Settings(), Settings()]
        self.busy = [False] * WINDOWS
        self.window_slot = [0] * WINDOWS
        self.pending = 0
        self.latched = None
        self.capturing = None
        self.jobs = deque()
        self.frame_ends = []
        self.untracked = 0

    # commands and settings

    def capture_command(self, mask):
        self.pending |= mask & 0xFF

    def frame_start(self, settings, phase):
        free = [s for s in (0, 1) if self.slot_state[s] == FREE]
        frame = Frame(phase, free[0] if free else None)
        if frame.slot is not None:
            self.slot_state[frame.slot] = OPEN
            self.context[frame.slot] = settings.copy()
            frame.request = self.pending
            self.pending = 0
        self.latched = frame

    # filtered rows of one frame

    def frame(self, pixels, stop=None, start_during=None, start_at_abort=None):
        """Stream a filtered frame (H x W uint8) from its first beat.

        stop: number of beats delivered before an abort (None: the whole frame, then end of frame).
        start_during: (settings, phase) of a start of frame that arrives while this frame is captured.
        start_at_abort: (settings, phase) of a start of frame in the cycle in which the abort
        drops the frame that start_during latched.
        """
        height, width = pixels.shape
        total = height * width // 4
        delivered = total if stop is None else min(stop, total)
        frame = self.latched
        self.latched = None
        if frame is not None and delivered > 0:
            self._begin(frame, width, height)
            self.capturing = frame
        elif frame is not None:
            self.latched = frame
        if start_during is not None and delivered > 0:
            self.frame_start(*start_during)
        if self.capturing is not None:
            self._capture(self.capturing, pixels, delivered)
        if stop is None:
            if self.capturing is not None:
                self._end(self.capturing, pixels, delivered)
                self.capturing = None
        else:
            self.abort(pixels, delivered, start_at_abort)

    def abort(self, pixels=None, delivered=0, start=None):
        """start: (settings, phase) of a frame that starts while the latched frame is dropped. It
        takes a slot before the dropped frame's slot is freed."""
        dropped = self.latched
        self.latched = None
        if start is not None:
            self.frame_start(*start)
        if dropped is not None and dropped.slot is not None:
            self.slot_state[dropped.slot] = FREE
            self._give_back(dropped.request)
        if self.capturing is not None:
            self._end(self.capturing, pixels, delivered)
            self.capturing = None
        if dropped is not None:
            self._frame_end(dropped, 0)

    def _give_back(self, mask):
        """Template commands of a cut capture or a dropped frame go to the frame latched with a
        slot, whose start may come before the end that returns them, or else stay pending."""
        if self.latched is not None and self.latched.slot is not None:
            self.latched.request |= mask
        else:
            self.pending |= mask

    def _begin(self, frame, width, height):
        if frame.slot is None:
            return
        ctx = self.context[frame.slot]
        capture = 0
        for k in range(WINDOWS):
            place = clamp(ctx.window_x[k], ctx.window_y[k], width, height, WINDOW_SIZE)
            if place is not None:
                ctx.window_x[k], ctx.window_y[k] = place
                if ctx.window_enable[k]:
                    capture |= 1 << k
            place = clamp(ctx.template_x[k], ctx.template_y[k], width, height, TEMPLATE_SIZE)
            ctx.template_x[k], ctx.template_y[k] = place
        busy = sum(1 << k for k in range(WINDOWS) if self.busy[k])
        if capture & busy:
            self.slot_state[frame.slot] = FREE
            self.pending |= frame.request
            frame.slot = None
            return
        frame.tracked = True
        frame.window_capture = capture
        frame.template_capture = frame.request & ~busy
        self.pending |= frame.request & busy
        for k in range(WINDOWS):
            if capture >> k & 1:
                self.busy[k] = True
                self.window_slot[k] = frame.slot
            if frame.template_capture >> k & 1:
                self.tpl_sum[k] = None
                self.tpl_sumsq[k] = None

    def _capture(self, frame, pixels, delivered):
        if not frame.tracked:
            return
        height, width = pixels.shape
        ctx = self.context[frame.slot]
        for k in range(WINDOWS):
            if frame.window_capture >> k & 1:
                self._store(pixels, ctx.window_x[k], ctx.window_y[k], WINDOW_SIZE, delivered,
                            lambda n, k=k: window_location(k, n), self.window_memory)
            if frame.template_capture >> k & 1:
                x, y = ctx.template_x[k], ctx.template_y[k]
                self._store(pixels, x, y, TEMPLATE_SIZE, delivered,
                            lambda n, k=k: template_location(k, n), self.template_memory)
                if self._last_position(x, y, TEMPLATE_SIZE, width) < delivered:
                    block = pixels[y:y + TEMPLATE_SIZE, x:x + TEMPLATE_SIZE]
                    self.tpl_sum[k], self.tpl_sumsq[k] = template_sums(block)

    def _store(self, pixels, x, y, size, delivered, locate, memory):
        width = pixels.shape[1]
        words = pack_words(pixels[y:y + size, x:x + size])
        per_row = size // 8
        for n, value in enumerate(words):
            row, word = divmod(n, per_row)
            if stream_position(y + row, word_beat(x, word, width), width) < delivered:
                macro, address = locate(n)
                memory[macro][address] = value

    @staticmethod
    def _last_position(x, y, size, width):
        return stream_position(y + size - 1, word_beat(x, size // 8 - 1, width), width)

    def _end(self, frame, pixels, delivered):
        if not frame.tracked:
            self._frame_end(frame, 0)
            return
        width = pixels.shape[1]
        ctx = self.context[frame.slot]
        ready = []
        for k in range(WINDOWS):
            template_done = True
            if frame.template_capture >> k & 1:
                last = self._last_position(ctx.template_x[k], ctx.template_y[k], TEMPLATE_SIZE, width)
                template_done = last < delivered
                if not template_done:
                    self._give_back(1 << k)
            if not frame.window_capture >> k & 1:
                continue
            last = self._last_position(ctx.window_x[k], ctx.window_y[k], WINDOW_SIZE, width)
            if last < delivered and template_done:
                if frame.template_capture >> k & 1:
                    tlast = self._last_position(ctx.template_x[k], ctx.template_y[k],
                                                TEMPLATE_SIZE, width)
                    last = max(last, tlast)
                ready.append((last, k))
            else:
                self.busy[k] = False
        ready.sort()
        complete = 0
        for _, k in ready:
            self.jobs.append((k, frame.slot))
            complete |= 1 << k
        self.slot_state[frame.slot] = ENDED
        self._frame_end(frame, 1, complete)

    def _frame_end(self, frame, tracked, complete=0):
        self.frame_ends.append({
            "slot": frame.slot if tracked else 0,
            "tracked": tracked,
            "complete": complete,
            "phase": frame.phase,
        })
        if not tracked:
            self.untracked += 1

    def reset(self):
        """Core reset: every record, slot, held window, pending command and sum is cleared.
        The macros keep their words, which are taken as unknown here."""
        memory = (self.window_memory, self.template_memory)
        self.__init__()
        self.window_memory, self.template_memory = memory
        for macro in self.window_memory + self.template_memory:
            macro[:] = [None] * MACRO_WORDS

    # scoring and fit

    def result(self, window):
        """A result for the oldest job; returns that job (window, slot)."""
        job = self.jobs.popleft()
        assert job[0] == window
        self.busy[window] = False
        return job

    def fit_done(self, slot):
        if self.slot_state[slot] == ENDED:
            self.slot_state[slot] = FREE

    # views

    def window_words(self, k):
        return [self.window_memory[m][a] for m, a in (window_location(k, n) for n in range(WINDOW_WORDS))]

    def template_words(self, k):
        return [self.template_memory[m][a] for m, a in (template_location(k, n) for n in range(TEMPLATE_WORDS))]


def cycles_per_template(lanes):
    """Scoring cycles of one template, from the correlation array's pass count."""
    shape = {16: (16, 1), 24: (24, 1), 32: (16, 2), 48: (48, 1), 64: (16, 4)}[lanes]
    refinement = {1: 3, 2: 2, 4: 1}[shape[1]]
    passes = 2304 // lanes + refinement
    return passes * (1024 + 64)


def tracking_gap(lanes, windows=WINDOWS):
    """Least cycles from a frame's last filtered row to the next frame's first filtered row
    at which the next frame is tracked, with every window ending on the last row."""
    return windows * cycles_per_template(lanes)


def search_store():
    """The unit's model, for the top-level model to compose."""
    return SearchStore()
